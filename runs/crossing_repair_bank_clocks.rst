CTRL crossing repair and bank clock arrival, runs 89 to 92
==========================================================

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

Run 91: the top on the new RTL
------------------------------

Run 90's build folder at commit 98d8d2e (run 90's placement, which the
constraint of 866744e had passed), on run 89's views, 8 threads: clock
tree, global route, detailed route, ECO and final database, then the
sign-off run (--record) and ``check-timing``, ``check-sim``,
``check-layout`` and ``views``, each on 2 threads.

The tree stage set the column at 413.6 to 509.6 ps on the placement
estimate (partition pins 193.7 ps, the partitions' mean insertion 270.1
ps, three head delay cells) and at 421.4 to 518.2 ps on its trial route.
Ten leaves were held early by setup (the earliest at 358.7 ps against a
balance target of 436.9 ps, before the head's delay). Global route:
setup -2.4 ps, hold +8.5 ps at SS and -1.4 ps at FF, no overflow. The
detailed route ended with 0 markers after 5 passes (27 minutes). The ECO
took setup from -51.6 to +3.2 ps, hold +13.2 ps at SS and +2.7 ps at FF,
no slew pin. Its capture-mode step (commit 990f8ac, run from a script file
since 98d8d2e) found four reset pins under 0 ps of hold in capture and
gave them 11 delay cells::

    eco: capture hold u_core_reset.u_first/RESETN -27.4 ps, 3 delay cells
    eco: capture hold u_core_reset.u_second/SETN -25.1 ps, 3 delay cells
    eco: capture hold u_fabric_reset.u_first/RESETN -21.0 ps, 2 delay cells
    eco: capture hold u_fabric_reset.u_second/SETN -24.4 ps, 3 delay cells

The sign-off run ends in SIGNOFF FAIL with 26 checks passed: ``slack``
(63 items, every mode at SS and FF), ``crossings``, ``constrained``,
``exceptions``, ``sdc``, ``electrical``, ``routing``, ``drc``, ``lvs``,
``gatesim``, ``equiv``, ``rtl``, ``bench``, ``coverage`` and ``mutants``
(26 of 30, 17 of 20) pass; ``ir`` (2.756% VDD at reorder slice 4, 1.715%
VSS) and ``levels`` stay open; ``clocks`` fails on the port skew::

    fail port_skew/func/SS/core_clk: 0.057943 ns (at most 0.04545),
      u_rob.in_data[167]$_DFF_P_/CLK at 0.5539, mean 0.496; 9 of 595 port registers over

``check-timing``: flat timing passes in every mode at SS and FF (func SS
setup +3.2 ps, hold +11.9 ps at SS and +0.0 ps at FF; capture hold +11.9
ps at SS and +0.0 ps at FF), the clock-path transition passes (worst 79.5
ps at SS), and the skew over both levels fails::

    arrival top             3284 sinks, 422.7 to 553.9 ps
    arrival u_partition_0   3381 sinks, 428.4 to 503.6 ps
    FAIL skew: core_clk arrivals spread over 131.2 ps,
      u_align.last_beat$_DFFE_PP_/CLK to u_rob.in_data[167]$_DFF_P_/CLK (limit 100.0 ps)

With run 89's bank clocks the partitions' sinks now lie inside the
column's range (426.4 to 503.6 ps in the four copies); the spread is the
column's own. ``check-sim`` and ``check-layout`` pass. ``views`` fails on
the top's timing models: core_rst_n's check was 1,558 ps pessimistic at SS
(1,574 ps at TT, 1,585 ps at FF), every other port within 1.7 ps.

Causes, read on run 91's final database (SS, derates off, as the tree
stage balances): the nine late registers sit below
``clkbuf_leaf_50_core_clk_regs`` behind three leaf delay buffers (31.4,
29.1 and 32.9 ps on the route). Every leaf that the balance delayed came
out later on the route than the leaves without delay buffers: those reach
at most 502.7 ps, the leaves with one buffer 510 to 520 ps, with two or
three 511 to 561 ps, so the placement estimate gives a delay buffer of the
leaf balance less delay than the route does. The timing-model fault comes
from 866744e: core_rst_n has a delay on fabric_clk and a bound of 900 ps
from the port, and the model's check for it was written against the 2,500
ps period instead of the bound.

Run 92: the top's ECO again
---------------------------

Run 91's routed database through the ECO and final database of commit
9e60d68, then the sign-off run (--record) and the own checks, as run 91.
Two changes of the ECO: before its swaps it reads the port registers'
clock arrivals on the extracted route (SS, derates off) and takes out the
nearest leaf or port delay buffer above any register more than 30 ps
after their mean, where every register below that buffer keeps 10 ps of
setup over its delay, then routes and extracts that net again; and after
its last route it runs its setup swaps again. On run 91's route::

    eco: late port register u_rob.in_data[167]$_DFF_P_/CLK at 560.7 ps (mean 511.6 ps):
      clkdelay_leaf8032 (31.4 ps) taken out above 9 registers, setup 55.9 ps
    eco: routed setup pass 1, 1 endpoints under 2.0 ps, 1 input paths under 14.0 ps, 19 SLVT swaps

A first run of the ECO with the take-back alone (commit 0ff68d5) left
setup at -1.2 ps after its routes (the line register's path from
``u_align.rotation_select[2]``, +3.2 ps after the swaps), which the
second change answers. Run 92 ends at setup +2.8 ps, hold +12.9 ps at SS
and +3.2 ps at FF, no slew pin; the capture-mode step placed the same 11
delay cells as in run 91.

The sign-off run ends in SIGNOFF OPEN with 27 checks passed; open ``ir``
(2.756% VDD, 1.715% VSS, as run 91) and ``levels`` (the partition's
mutant bars). ``clocks`` passes::

    pass port_skew/func/SS/core_clk: 0.039338 ns (at most 0.04545),
      u_rob.in_data[205]$_DFF_P_/CLK at 0.5357, mean 0.4963; 0 of 595 port registers over

``check-timing``: flat timing passes in every mode at SS and FF (func SS
setup +2.8 ps, hold +11.9 ps at SS and +0.0 ps at FF; capture as func for
hold), the clock-path transition passes (worst 79.6 ps at SS), and the
skew over both levels fails at 112.4 ps (423.2 ps at ``u_align.last_beat``
to 535.7 ps at ``u_rob.in_data[205]``). ``check-sim``, ``check-layout``
and ``views`` pass; the top's models lie within -1.7 to +1.8 ps of flat
timing at every port and corner, core_rst_n included. Worst paths:
runs/worst_paths_top_run92.rst (and runs/worst_paths_partition_run89.rst
for the partition). The ECO's take-back cannot reach the skew over both
levels: the next registers over the port limit's reading,
``clkbuf_leaf_44_core_clk_regs`` (540.7 ps on run 91's reading), keep
14.9 ps of setup against their buffer's 32.6 ps, and about 60 leaves lie above
511 ps (SS, derates off, run 91), where the column would have to end to
stay within 100 ps of the earliest sinks at that reading.

What was not run
----------------

Runs 89 to 92 ran stage by stage in their own build folders, not as one
``make signoff`` from a clean checkout; a release run at commit 98d8d2e
was started at the start of the session and stopped in the partition's
ECO, once the top's ECO had changed, so it gives no figure. The leaves of
the column were not rebalanced: the tree stage's estimate of its leaf
delay buffers is not corrected, and the skew over both levels stays over
its limit.
