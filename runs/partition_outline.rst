===========================================
Partition outline and the crossbar's wiring
===========================================

Runs 01 to 03 of the table. The first placement of the partition on its full
netlist used the outline that the plan's estimate gave, grown to the
synthesized area at 46%: 103.68 x 99.84 um. It placed with 33,113 cells and
an SS WNS of -30.2 ps, but two things were wrong with it.

First, the top built on that partition came out 507.8 x 108 um, 4.7:1, and
the floorplan check failed its outline target of about 4:1. The partition's
area is fixed by the 46% start, so we made it taller instead. At 107.52 um
the partition is about 93 um wide, the die grows to 115.8 um
(6.1 um strip + 107.5 + 2.2 um margin) and the top comes out 461.5 x 115.8 um,
3.98:1.

Second, the global route of run 01 overflowed and the wire estimate wrecked
timing::

    Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
    M3     317812    241033  75.84%     1 / 3 / 400
    M5     247371    113401  45.84%     1 / 4 / 575
    Total  1209161   757801  62.67%     9 / 11 / 1581
    figures 4_groute: setup WNS -950.6 ps, TNS -171891.2 ps

The worst path ran from a crossbar select register through a BUFx3 with 12
loads (87 fF) into an OAI221xp5 whose output took 854 ps, a net that the
router had detoured. The byte gather of the skew crossbar is the cause: each
line byte feeds up to about 24 slot trees, and the congestion map is worst
over the corridor and the rows above it, where those trees sit.

We took two steps before run 02. The crossbar's second stage was shortened
in the RTL (fewer levels in the gather, the combiner's input mux removed,
595 cells fewer), and the line register now keeps a separate copy of the
descriptor for its internal fan-out so that the line_out ports no longer sit
at the end of a buffer chain. Placed timing went from -30.2 to +31.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Runs 02 and 03
   * - Outline (um)
     - 103.68 x 99.84
     - 92.45 x 107.52
   * - Cells placed and repaired
     - 33,113
     - 31,129
   * - Placed SS WNS (ps)
     - -30.2
     - +31.4
   * - Global-route overflow
     - 1,581
     - 1,102
   * - SS WNS on global-route parasitics (ps)
     - -951
     - -463

A later global route of the partition after its clock tree (placement of
the landed RTL) overflowed 3,227 times, about 2,500 of them within 20 um of
the west edge. There the 553 ``line_in`` pins sit on M4 and M6 between
y = 1.5 and 19.5 um and take about 84% of the corridor's M4 and M6 tracks
for their escapes, and bank 0 stands flush on the west edge above the
corridor, so nothing can spread upward. The east edge shows the same on a
smaller scale (about 350). Lower layer adjustments made it worse (2,678
against 1,102 at 0.25 on every layer). The fix belongs to the pins and the
floorplan: a third pin layer (M2), a corridor about 30 um tall, or bank 0
moved off the edge.

Still open: the partition does not yet route without overflow. Detailed
routing was not started, as the flow's rule for it (no overflow, timing nearly
met) is not met. The next steps are a lower placement density over the
crossbar's region and repair on the global-route parasitics before the
router's own iterations. The congestion map of run 03 is
``partition_congestion.png``.
