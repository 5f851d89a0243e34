CTRL crossing repair and bank clock arrival, runs 89 and 90
===========================================================

The RTL changed at commit 8bf1716 for two faults of the CTRL.FF_EN
crossing (README, RTL freeze), and capture mode now times the resets that
the tester drives (commit 990f8ac). Both are in the top, so the partition
was rebuilt only for its bank clock stage, which runs 87 and 88 had shown
to be the cause of the failing skew over both levels.

Run 89: the partition
---------------------

A clean build folder at commit bfcdc72 on 6 threads. The detailed route
took 78 minutes. The bank clock stage now gives each bank buffer delay
buffers at its input until its pins reach the registers' earliest arrival
less 5 ps on the placement estimate (five buffers). On the routed
extraction at SS::

    figures 5_2_clock: u_bank0.u_macro clock pins at 238.2 ps, registers from 224.4 ps (extracted, SS)
    figures 5_2_clock: u_bank1.u_macro clock pins at 235.3 ps, registers from 224.4 ps (extracted, SS)
    figures 5_2_clock: u_bank2.u_macro clock pins at 224.7 ps, registers from 224.4 ps (extracted, SS)
    figures 5_2_clock: u_bank3.u_macro clock pins at 234.9 ps, registers from 224.4 ps (extracted, SS)

Before the delay buffers the banks read 198.4 to 211.9 ps on the placement
estimate against registers from 219.1 ps. The ECO took setup from -60.8 to
+5.2 ps; hold +7.0 ps at SS and +0.0 ps at FF, no pin over the slew limit.
The sign-off run (--record) ends in SIGNOFF OPEN with 27 checks passed
and only the mutant bars open, power 39.9 mW; runs/signoff.csv holds its
partition figures.

Run 90: the top
---------------

The top on run 89's views with the RTL of 8bf1716 stopped at placement::

    Warning: There is 1 unconstrained endpoint.
      u_ahb.u_config.u_core_released_sync.first_stage$_DFF_P_/D
    Error: repair.tcl, 144 check_setup found unconstrained endpoints, unclocked registers or loops

The new synchronizer takes the core reset pin on a D input, and in the
functional SDC the reset pins had no clock. Commit 866744e gives core_rst_n an
input delay of 0 on fabric_clk (the 900 ps bound from the reset pins still
applies); the placement then passes check_setup with setup +0.5 ps.

What was not run
----------------

The top was not taken past placement, so the capture-mode hold step of
the top's ECO (commit 990f8ac), the skew over both levels with run 89's
bank clocks, the top's sign-off run and the own checks on the new RTL have
not been run on a layout. The top figures of the README stay run 75's,
which is built from the RTL before 8bf1716. On the synthesized netlist of
the new RTL the capture SDC reads removal -31 ps at the core reset
synchronizer and hold -5 ps at the CTRL sender's synchronizer, ideal
clocks; setup in capture passes. The testbench, coverage and mutant bars
of the top pass on the new RTL (sign-off run of lock, design, bench,
mutants and coverage).
