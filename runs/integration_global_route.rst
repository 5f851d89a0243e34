=====================================================
Landed flow at global route, runs 46 to 48
=====================================================

Runs 29 to 43 each tried one change on its own. Runs 46 and 47 take the
landed RTL and flow of commit fe3162a, with all of them, from synthesis
through the clock tree and the global route with repair: run 46 the
three-lane partition (``make groute-final-transpose_partition`` on four
threads), run 47 the top on the routed four-lane partition views of run 12,
whose ports are those of the three-lane partition, by the top's stage
scripts in order on six threads. Run 47's die is therefore still the
four-lane one (460.67 um), and its partition timing comes from run 12's
models.

Both reach global route with no overflow. The partition misses by 40.5 ps
on three ``line_out`` ports, the top meets setup and hold at both corners.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Run 33 (partition trial)
     - Run 46 (partition)
     - Run 35 (top trial)
     - Run 47 (top)
   * - Placed setup WNS
     - +10.3 ps
     - +12.5 ps
     - +8.6 ps
     - +2.1 ps
   * - After the tree: setup, hold SS / FF
     - +5.4, +14.7 / +8.0 ps
     - -6.4, +19.5 / +7.3 ps
     - +5.1, hold FF +3.4 ps
     - +5.4, +11.3 / +2.1 ps
   * - Global route before repair, setup
     - -192.7 ps
     - -154.6 ps
     - not recorded
     - -81.4 ps
   * - Global route after repair: setup, TNS
     - -16.5 ps, -82.5 ps
     - -40.5 ps, -62.0 ps
     - +5.9 ps, 0
     - +5.4 ps, 0
   * - Hold after repair, SS / FF
     - +17.7 / +8.1 ps
     - +17.0 / +3.2 ps
     - +17.6 / +4.1 ps
     - +13.6 / +3.2 ps
   * - Overflow
     - 0
     - 0
     - 0
     - 0
   * - Cells, utilization after repair
     - 33,090, 52.5%
     - 33,172, 52.7%
     - 22,087
     - 22,682, column 54.2% placed

The partition's three failing endpoints are ports of the line's descriptor,
each driven from the line register by an inverter and two BUFx4::

    slack    -40.5  depth  2  line_out_vd[1]$_DFFE_PP_/QN -> line_out_vd[1]
    slack    -13.5  depth  3  line_out_phase[0]$_DFFE_PP_/QN -> line_out_phase[0]
    slack     -6.4  depth  2  line_out_vd[0]$_DFFE_PP_/QN -> line_out_vd[0]
    slack     -0.7  depth 11  u_skew.select_source[8][1]$_DFFE_PP_/QN -> skew_data[106]$_DFFE_PP_/D

.. figure:: partition_congestion_run46.png

   Run 46's congestion after the placed partition's first global route
   (``make groute-transpose_partition``, overflow 2 before the tree):
   the banks across the middle, the corridor below them.

The crossbar's select paths, which run 12 missed by 48.3 ps, are within a
picosecond of zero. Why these three ports lost 40 ps, when the data ports
beside them pass, was not traced. They are the post-route ECO stage's
first targets.

The top's clock tree put the partitions' clock pins at 194.6 ps and the
column's registers between 408.4 and 492.9 ps, against a partition
insertion of 253.5 ps (run 12's model)::

    cts: partition pins 194.6 ps, partition insertion 253.5 ps, column 408.4 to 492.9 ps after 3 delay cells and 839 leaf buffers

The hierarchy's skew was not measured on these databases, since flat timing
needs routed partitions of the same RTL.

Detailed route of the top (run 48)
----------------------------------

Run 47's global route was then routed by the top's route stage at the
router's own count, on eight threads: 65 passes in 37 minutes, ending with
103 markers (run 36: 75 after 55 passes on five threads)::

    [INFO DRT-0199]   Number of violations = 12864.
    [INFO DRT-0199]   Number of violations = 3258.
    ...
    [INFO DRT-0199]   Number of violations = 103.

They have the same two causes as run 36's. 60 are M5 rect-only markers on
the clock trunk's nets (``clktrunk_west_net``, ``clktrunk_pair_west_net``),
where the trunk's doubled M5 width drops to its buffers, and the other 43
(12 shorts, 18 metal spacing, 12 end-of-line and one cut spacing) all lie
between x = 60 and 80 um, where the column's supply stripes end at
partition 0's west edge and its ``line_in`` pins. Both fixes are still to
be put into the tree and grid stages.

Not run: the partition's detailed route (about two hours on eight threads
in run 12), the top's finish and ECO stages, flat timing, IR drop and every
sign-off check on these databases.
