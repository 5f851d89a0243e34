# Reset folding and clock gates, shared by synthesis and its proof

# Fold every synchronous reset into its flop's enable before clock gates are
# inferred, because clockgate would otherwise gate a reset-priority flop on its
# functional enable alone and a closed gate would then block the reset.
yosys dfflegalize -cell {$_DFF_P_} x -cell {$_DFFE_PP_} x -cell {$_SDFF_PP?_} x -cell {$_SDFFCE_PP?P_} x
yosys opt_merge
yosys opt_clean

# register names for the equivalence checks
yosys splitnets
yosys rename -wire {t:$_*DFF*}

# clock gates, test enable tied low until the scan stage connects scan_en
yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
yosys opt_clean
