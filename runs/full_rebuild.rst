==========================================
Full rebuild of both levels, runs 49 to 52
==========================================

Runs 46 to 48 took the landed flow to global route at both levels and the
top through detailed route, and left three causes that the flow had not yet
removed: three ``line_out`` descriptor ports of the partition at -40.5 ps,
and the top's 103 router markers from the clock trunk's M5 width and the
column's supply stripes at partition 0's west edge. This record has the
fixes of those causes, a side route of the top that tried them, and the
full rebuild of both levels from one commit with every stage of the flow.

Fixes in the flow
-----------------

``line_out`` descriptor ports (partition, placement stage)
    On run 46's global route the three failing ports had the same path: the
    line register's scan flop (SDFHx1, whose only output QN also drives the
    next flop's scan input) at 240 ps of slew into an INVx1, which drove the
    wire to the corridor's repeater at 136 ps. The inverter exists because
    the scan flops have only QN and synthesis kept those bits in their true
    sense; the data bits, driven by a BUFx2 from QN, passed. repair_timing
    sized 24 gates in 125 passes and none on these paths. The hop now sizes
    every such inverter to INVx3 and its flop to SDFHx3 of the same
    threshold. On a copy of run 46's global route (set by hand) the worst
    ``line_out`` port went from -32.7 ps to +39.9 ps (27 inverters,
    22 flops); in run 50 the hop sized 27 inverters and 26 flops and the
    ports pass.

Supply stripes at partition 0's west edge (top, power grid stage)
    The power grid stage now cuts the core grid's M5 stripes, M6 stripe
    ends and the vias up to them within 1.2 um of partition 0's west edge,
    over the span of its ``line_in`` pins and 1 um beyond (29 shapes). The
    rails' M1 to M2 vias and the M7 to M9 vias stay: a first version that
    took every via in that window left three M1 rails unconnected
    (PSM-0069) and removed M8 and M9 vias. Both nets pass the grid's
    connectivity check.

Clock trunk on M5 (top, clock tree stage)
    The trunk's non-default rule keeps twice the width and spacing on M6
    and M7 and the layer's own width, at twice the spacing, on M5.

Partition ``vrf_wr_*`` budget
    400 to 410 ps outside, so that the top's port buffer and its wire fit
    (48.3 ps on placement parasitics in run 41); see the specification's
    *Partition ports*.

Slew at the partition's ECO stage
    Run 50's first ECO pass left 45 pins over 320 ps at SS, all on nets of
    crossbar select flops (``u_skew.select_data``, SDFHx1 driving their
    logic and the next scan input, up to 348 ps). The flops have no
    approved SLVT twin, so the threshold swaps could not help. The ECO now
    sizes such a flop to SDFHx3 and routes the nets of every resized cell
    again, not only those of new cells.

Run 49: the top's route with the two fixes
------------------------------------------

Run 47's floorplan (``2_4_pins``, the three-lane outline on run 12's
partition views) went through the top's stages from the power grid to the
detailed route on six threads, and then through the ECO stage.

* Global route: overflow 0, setup +5.3 ps, hold +8.8 ps at SS and -1.0 ps
  at FF (one endpoint).
* Detailed route: 0 markers after 8 passes in 29 minutes (12,243, 2,609,
  2,266, 95, 12, 11, 11, 0), against 103 markers after 65 passes in run 48.
* ECO stage on the extracted route: setup -60.5 ps (TNS -956.0 ps) and
  hold -1.3 ps at FF before it; 465 SLVT swaps for setup and 25 slower twins
  for hold took it to +2.7 ps setup, +17.6 ps hold at SS and +4.0 ps at FF,
  3 slew pins, SLVT 8.3%, with no new cell and no wire changed.

Run 50: the partition from synthesis to its views
-------------------------------------------------

``make final-transpose_partition views-transpose_partition THREADS=8`` on
a checkout of the rebuild's commit. Stages whose inputs had not changed
since run 46 (synthesis through global placement) were taken from its
build by their content hashes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (SS unless named)
   * - Placement
     - 30,725 cells, 49.2%, setup +41.2 ps
   * - Clock tree
     - setup -6.4 ps (one endpoint), hold +19.5 ps, FF +7.3 ps, mean
       register clock arrival 303.9 ps at SS
   * - Global route with repair
     - overflow 0; setup -5.3 ps (one crossbar path), hold +19.7 ps,
       FF +2.4 ps; 33,289 cells, 52.8%
   * - Detailed route
     - 0 markers after 22 passes, 57 minutes on eight threads
   * - ECO, first pass
     - before: setup -91.2 ps (TNS -2,534.0 ps), hold +25.0 ps, FF -1.5 ps,
       55 slew pins; after 459 threshold swaps and 9 hold cells: setup
       +5.4 ps, hold +25.0 ps, FF +6.1 ps, 45 slew pins, SLVT 12.6%
   * - ECO with the flop sizing
     - the same swaps and hold cells, 7 flops to SDFHx3, 51 nets routed
       again (0 markers after three passes): setup +5.4 ps, hold +25.0 ps,
       FF +6.2 ps, 1 slew pin, SLVT 12.6%
   * - Final
     - 33,298 cells, 52.8% of the core, 334,305 um of wire; views in one
       session a corner

Sign-off run of run 50
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/transpose_partition.toml -j 4`` on the final
database, then again with ``--record`` after the pending list followed the
results (17 minutes each)::

    SIGNOFF OPEN transpose_partition (not signed off): 23 passed; open: mutants, gatesim, ir, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Run 12 (four lanes)
     - Run 50
   * - Setup, SS, every mode
     - -109.3 ps (ports), -48.3 ps (inside)
     - +5.4 ps
   * - Hold, FF
     - -1.6 ps
     - +6.2 ps
   * - Slew pins over 320 ps at SS
     - 146
     - 1 (321.5 ps)
   * - Router markers, shorts
     - 7, 3
     - 0, 0
   * - IR drop, VDD and VSS
     - 2.0%
     - 0.61%, 0.56%
   * - rtl check
     - 439 registers differ
     - pass, 4 of 11,704 points on random cycles
   * - Port skew (45.5 ps)
     - pass
     - 58.0 ps at ``vrf_wr_valid`` (1 of 888 port registers)
   * - Gate simulation
     - pass
     - ``fabric_reset`` fails from one random start
   * - Power on the workload, SS
     - 54.6 mW (macros counted twice)
     - 39.9 mW (24.5 mW in the banks)
   * - Cells at synthesis, final
     - 29,420, 31,608 placed
     - 28,392, 33,298
   * - Die
     - 9,986 um2
     - 9,847 um2 (91.58 x 107.52 um)

The rows that no longer fail left the pending list (output and internal
setup, hold, routing, shorts, outline). The slew pin's net was under the
limit before the ECO and rose when its neighbours were routed again, after
the ECO had read the slews. ``vrf_wr_valid`` hangs on a leaf behind a
67.6 ps tree buffer (349 ps at SS against a 315 ps mean). The
``fabric_reset`` gate simulation fails at 2 ns from seed 2 on the top's
chain-driver assertion that ties drained slots to their marks; its cause is
being traced.

Runs 51 and 52: the top on run 50's views
-----------------------------------------

``make final-transpose_buffer THREADS=8`` on the same checkout, after the
partition's views. Run 51 placed at +2.3 ps and reached global route with
no overflow at -11.9 ps (one input path, ``cmd_valid`` into the command
queue's occupancy, which the ECO's swaps cover) and hold +5.6 ps at SS,
+1.3 ps at FF. Its detailed route stalled: after 39 passes it still held 16
to 30 markers, every one in the 3.46 um gap between partitions 0 and 1::

    Metal Spacing srcs: net:line_1_data[82] net:VDD on Layer M6 at (168.912, 12.576)
    Short srcs: net:line_1_data[86] net:VDD on Layer M6 at (168.912, 12.800)
    Short srcs: net:line_1_data[498] inst:u_partition_0 on Layer M5 at (168.767, 39.763)

The core grid's M6 stripes crossed the gap and ended 0.14 um from
partition 0's ``line_out`` pins, as they had at its west edge. With the
three-lane outline the stripes fall in the gaps differently than with the
four-lane views of run 49, which routed clean. The grid stage now clears the
core grid's M5 and M6 from every gap above the south strip (61, 122 and 0
shapes in the three gaps; the gaps hold no rows), and run 52 repeated the
flow from the grid stage. Its placement and global route gave the same
figures, and its detailed route ended with 0 markers after 8 passes in
22 minutes (14,104, 3,406, 2,872, 139, 12, 6, 6, 0).

The ECO stage read -62.9 ps of setup (TNS -2,494.3 ps) and -8.9 ps of hold
at FF on the extracted route, and its threshold swaps took them to
+5.1 ps, +5.9 ps at SS and +2.6 ps at FF, with 23 slew pins left and 10.3%
SLVT. Three faults of the ECO stage itself showed up on the way and are
handled in it: a partition on a hold path has no threshold twin (a Tcl
error), and its one slew driver sized up, first moved by the legalizer,
then sized in place and finally put back to its old size, left the ECO's
route stopped with DRT-1231 on a neighbouring flop's scan enable pin each
time. The stage now leaves slew to the threshold swaps and takes no new
footprint, so the top's routed wires stay as the detailed route left them.

Sign-off run of run 52 and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/transpose_buffer.toml -j 6 --record`` (25 minutes,
then again after the pending list followed, 28 minutes) passed setup (+5.1 ps), hold (+2.6 ps at FF), routing, DRC (111 of 552
windows), LVS, the rtl and equivalence checks, the bench, coverage, the
mutants (26 of 30, 17 of 20) and the outline (52,809 um2). Its first pass
also failed every pending row that had nothing left under it (setup, hold,
routing, DRC, shorts, outline); those rows went, and the second pass ends::

    SIGNOFF OPEN transpose_buffer (not signed off): 24 passed; open: gatesim, ir, clocks, electrical, levels

What stays open:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 16 (four lanes)
     - Run 52
   * - Slew pins over 320 ps, SS / FF
     - 168
     - 12 / 22, worst 331.7 ps at SS
   * - IR drop, VDD and VSS
     - 18.4%, 12.8%
     - 2.81%, 1.71%
   * - Unbuffered partition-driven ports
     - 1,196
     - 1,196
   * - Port skew (45.5 ps)
     - 42.5 ps
     - 58.3 ps, 12 of 594 response registers early
   * - Gate simulation
     - pass
     - ``fabric_reset`` on the final netlist from start 1: the power-up IRQ
       read returns 1
   * - Power on the workload, SS
     - 304.1 mW (macros counted twice)
     - 225.9 mW

``make check-timing`` on both final netlists, with each partition copy's
SPEF read by path::

    func     SS  setup worst -0.9 ps TNS -0.9 ps, hold worst 5.9 ps TNS 0.0 ps FAIL (setup)
    func     FF  setup worst 182.6 ps TNS 0.0 ps (not judged), hold worst 2.6 ps TNS 0.0 ps PASS
    func     SS  26642 tree pins, core_clk 16808 sinks (48 register file pins), arrival min 408.2
                 mean 463.6 max 527.9 ps, skew 119.8 ps, worst clock slew 194.5 ps at
                 clkbuf_u_rob_u_ram7_u_macro_wclk/A (limit 90.0 ps, SDC) FAIL (skew, slew)

Shift and capture pass setup and hold at every corner. The skew runs from
the column's aligner registers (408 ps) to partition 0's latest register
(528 ps): the top's tree balances the column against the partition's
clock pin plus the partition's mean insertion, and the partition's own
spread (109 ps inside, run 50) comes on top. The slow clock pins are the
reorder macros' own clock buffers, 24 of them over at TT and FF as well.

Own checks and hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-sim check-layout views RUN=52`` on the final databases of
runs 50 and 52. The scan chains shift at both levels (4 chains in a
partition, 21 at the top) and every control output is known after reset.
``check-layout`` passes at both levels: 45.9% and 52.0% at the floorplan,
widest plain channel 5.06 um, outline 455.9 x 115.8 um (3.94:1), no
unapproved cell on any stage, SLVT 12.6% in the partition and 10.3% at the
top. The views of both levels pass their LEF, netlist and SDC checks; the
timing models are optimistic against flat timing of their own databases
(partition up to 24.7 ps at SS, top 458.2 ps on ``core_rst_n``'s input
setup), so ``check-views`` fails as before. The manifest lists 24 views.

The worst paths of every mode and corner are in *Worst paths of
transpose_partition, run 50* and *Worst paths of transpose_buffer, run 52*.
Pictures: ``partition_routed_run50.png``, ``top_routed_run52.png``,
``top_column_run52.png`` (the column's close-up), and the congestion maps
``partition_congestion_run50.png`` and ``top_congestion_run52.png``.
