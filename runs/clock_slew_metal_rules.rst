Partition clock port, trunk width and metal rules, runs 93 and 94
=================================================================

A clean build of commit 87b4d4f, made outside this project's runs, showed
two kinds of fault that the sign-off run here does not report. The
partition's own constraints drive ``core_clk`` from a BUFx4 with 4 fF on
the port, and two clock pins read over the SDC's 90 ps clock path limit at
SS in every mode::

    slew/func/SS: 2 pins over; worst clkbuf_0_core_clk/A 0.0935 ns (at most 0.09),
                  delaybuf_20_core_clk6819/A 0.0934 ns (at most 0.09)

And the top's GDS broke M7.W.3 (an M7 width across the track that is an
even multiple of the minimum) at (361.936, 3.824) um, in a window that the
sign-off's DRC reads with ``--seed 15``.

Causes
------

Both partition pins sat on the port's own net. The tree builder placed
the root buffer 55 um north of the pin on the south edge and a delay
buffer near the pin on the same net, so the port's driving cell drove a
long wire. The flow never measured it, because the timer's
``report_check_types`` does not apply ``set_max_transition -clock_path``
(a one-buffer case with a 5 ps clock path limit reported no violator), and
the own clock tree check read the partition only inside the top, driven by
a trunk tap.

The top's clock trunk had a non-default rule of twice the width on M6 and
M7, that is 64 nm. The kit forbids even multiples of the minimum width
across the track (M6.W.3, M7.W.3), and the technology LEF's width table
lists only 1, 5, 9, 13 and 17 times it. The flow's deck flags the rule only
on pieces shorter than 641 nm along the track, so the long trunk wires were
never seen, and the sign-off reads 36 of the top's windows.

Fixes
-----

- df21d8a: the partition's tree stage puts a BUFx12 at the ``core_clk``
  pin in front of the root and the delay buffer, and the delay-buffer trim
  puts a buffer that it keeps back where the tree builder had it. The ECO
  measures every clock network pin against the func SDC's limit at SS and
  FF and upsizes the driver of any pin within 5 ps of it.
- 5e60189: ``check-timing`` also reads the partition alone with its own
  SDC (``clock_tree_partition``) in every mode at SS, TT and FF. Its fault
  case is a 10 ps limit.
- 35e0a65: the trunk keeps each layer's width on M5 to M7 with twice the
  spacing, and the tree stage times the partition pins with M6's full
  resistance.
- c0f34d7: ``check-layout`` runs ``metal_rules.py`` over each level's
  whole GDS. It measures the M4 to M7 widths across the track at any
  length (W.3 and the LEF's width table) and the line-end gaps of the
  ASAP7 Design Rule Manual, sections 3.12 to 3.18 (M1 to M3 S.2 to S.5,
  M4 to M7 tip to tip, M8 and M9 S.2 to S.4), where one of the two shapes
  is the level's own routing, grid or pins. It must first report 13
  planted faults with their counts.

Run 93: clean build of both levels
----------------------------------

A clean build folder at c0f34d7, 8 threads: the partition to its views and
the top's synthesis (``make final-transpose_partition
views-transpose_partition synth-transpose_buffer``), then ``make
SIGNOFF_FLAGS=--record signoff``, whose first phase found nothing to do.

The partition's tree put the port buffer beside the pin and hung both
former port loads on it::

    cts: clock port buffer for delaybuf_20_core_clk/A, clkbuf_0_core_clk/A

Its detailed route took 74 minutes (17 passes). The ECO read the clock
path slew before and after::

    figures 5_2_eco_before: worst clock path slew 68.0 ps at clkbuf_u_bank3_u_macro/Y of 4799 clock pins, 0 over 90.0 ps
    figures 5_2_eco: worst clock path slew 68.0 ps at clkbuf_u_bank3_u_macro/Y of 4799 clock pins, 0 over 90.0 ps

The partition's sign-off run ended in SIGNOFF FAIL with 25 checks passed,
on slack and electrical, and the mutant bars open::

    fail setup/func/SS: -0.050823 ns (at least 0), u_skew.select_source[5][5]$_DFFE_PP_/QN to skew_data[47]$_DFFE_PP_/D; 4 of 7394 endpoints miss
    fail slew/func/SS: 1 pins over; worst eco_slew_08693/A 0.4175 ns (at most 0.32)

The ECO's third slew pass had given the lone far load of an SLVT NOR5xp2
(a placement repeater 23 um away) a buffer beside that load, so the
NOR5xp2 still drove the whole wire, and the four endpoints behind it kept
-50.8 ps. Clocks pass: port skew 26.0 ps, skew 58.5 ps, clock pins at most
24.3 ps at TT. IR drop 0.44%, DRC and LVS pass.

The top's clock tree timed the partition pins at 208.1 ps (214.2 ps on
its trial route), global route ended at -22.2 ps without overflow, and the
detailed route took 32 minutes to 0 markers. The trunk's rule in that
database has M5 to M7 at 24, 32 and 32 nm with 48 and 64 nm spacing. The
ECO (setup -52.0 to +3.1 ps after its swaps, hold +14.0 ps at SS and +2.2
ps at FF, four capture-mode reset pins with 10 delay cells) stopped after
the route of its new cells' nets::

    Error: eco.tcl, 736 ECO detailed route left 1 markers, see build/transpose_buffer/reports/5_eco_drc.rpt

A copy of the ECO that released the wires of the marker's nets and of
every signal net within 2 um of it and routed them again, twice, ended with
1, 2 and then 3 markers, all M1 Metal Spacing between the output nets of
MAJIxp5 ``_29106_`` and NAND5xp2 ``_29104_``, which abut at x = 4.104 um,
y = 5.46 to 5.56 um. The top routes from M2 up, so the shapes are the
cells' pins or their via pads, which rerouting does not move, and that
copy was not kept. Run 93 has no top database after the detailed route,
so its top sign-off run, the DRC windows of ``--seed 15`` and the own
checks did not run.

Run 94: the partition's ECO again
---------------------------------

Run 93's bank clock stage through the ECO of a107a47, in which such a
buffer stands beside its driver, on 4 threads::

    eco: 1 far loads of _50391_ (NOR5xp2_ASAP7_75t_SL) on a buffer at 60.534 20.25 for place2688/A
    figures 5_2_eco: SS setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 14.8 ps, TNS 0.0 ps
    figures 5_2_eco: FF setup WNS 183.0 ps, TNS 0.0 ps, hold WNS 0.2 ps, TNS 0.0 ps
    figures 5_2_eco: 0 pins over the slew limit at SS or FF

Its final database and sign-off run (4 threads, a build folder of its
own) end in SIGNOFF OPEN with 28 checks passed and only the mutant bars
open: setup +5.1 ps, hold +0.2 ps at FF, no pin over the slew limit at any
corner, port skew 26.0 ps, skew 58.5 ps, IR drop 0.44%, power 39.9 mW.
The ``clock_tree_partition`` sessions of ``check-timing``, run by hand on
its final netlist and SPEF, pass in every mode at every corner (worst 68.0
ps at SS, 54.0 ps at TT, 51.9 ps at FF, 4,800 tree pins), and fail their
fault case of a 10 ps limit. Its views were not written, and the top was
not laid out on it.

Metal rules
-----------

``metal_rules.py`` on run 93's partition GDS (195 s) and on a GDS
streamed from run 93's top detailed route with the flow's def2stream
(282 s, before the ECO and fill):

.. list-table::
   :header-rows: 1

   * - Rule
     - Partition
     - Top route
     - Smallest gap (nm)
   * - M1.S.2
     - 2,153
     - 2,378
     - 18, 17
   * - M1.S.4
     - 2,332
     - 2,125
     - 19, 19
   * - M1.S.5
     - 962
     - 842
     - 20, 20
   * - M3.S.2
     - 981
     - 1,131
     - 21, 21
   * - M4.S.3-4
     - 18
     - 16
     - 3, 15
   * - M6.S.3-4
     - 0
     - 1
     - 37
   * - M4-M7 W.3 and width table, M2, M5, M7, M8, M9 gaps
     - 0
     - 0
     -

No M6 or M7 wire of the top has an even-multiple width. The markers that
were looked at are the flow's router and grid geometry, as on the flow's
stock gcd block (119 markers of M1.S.2, S.4, S.5 and M3.S.2). M1: a VIA12
pad on a cell pin 18 to 25 nm from the next pin or rail, for example at
(18.261, 24.774) um. M3.S.2: the grid's 90 nm M3 pads of its M2 to M4 via
stacks 21 nm from a signal wire on the next track, for example at (1.325,
1.620) um. M4.S.3-4: a signal wire's end 3 nm along the track from a grid
via pad's end on the adjacent track, at (38.479, 78.603) um.

Not done
--------

- The top was not laid out to its final database, so neither level's
  M7.W.3 place of the earlier build was checked with ``--seed 15``, and no
  top sign-off run, flat timing, skew over both levels, simulation or view
  check ran on this flow.
- The metal rule markers above are not repaired. They need the grid's via
  stacks and the router's pin access to keep the manual's line-end gaps.
- Run 94's partition has no views, and no top was built on it.
- The ECO's M1 spacing between the abutting ``_29106_`` and ``_29104_``
  was not traced to its cause (the same place reads 17 nm in M1.S.2 on
  the route before the ECO, where the router reported 0 markers).
