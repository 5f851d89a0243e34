# Segment load transpose buffer

The transpose buffer sits beside a vector load unit of a long-vector server
core. It takes 512-bit response lines of segmented and strided vector loads
(one to eight fields, 8- to 64-bit elements, VLEN 8,192 bits) from the L2,
puts them back in request order in a 64-line reorder buffer, packs the
segments into a dense stream and scatters each field to four identical
hardened partitions, which turn it into 256-bit register-file writes. Two
eight-field loads fit in the banks, so one fills at a line a cycle while the
other drains. Fault-only-first loads are truncated at the first faulting
element, and a 32-bit AHB-Lite slave holds configuration and status.

It is built on ASAP7 with the approved cell list at 1.1 GHz, as a top level
(`transpose_buffer`, eight 64x64 reorder macros) with four copies of one
hardened partition (`transpose_partition`, four 128x64 banks each).

![Top of run 92 after detailed route and fill: the column of top-level logic and reorder macros at the west end, the four partitions along the north edge](runs/top_routed_run92.png)

Each partition has three 64-bit lanes (`LANES` = 3 in the package), chosen
by a trial synthesis of three and four lanes (*Lane trial* record, runs 20
to 28). With three lanes, one-, two- and five-field loads, and six- and
seven-field loads of 64-bit elements, fill at half or a quarter of the line
rate (64, 64, 160, 192 and 224 cycles for a full register a field), while
aligned eight-field loads keep 128 cycles. This is a stated deviation from
the requirements, which planned only the drain rate to fall
(specification, section *Deviation from the planned rate*).

The design is **not signed off**. The flow at head (commits a6321ce and
fa347e1, record *Grid line ends and abutting pins, runs 95 and 96*) keeps
signal line ends 40 nm from the power grid's ends on M4 to M7 and pads
NAND5xp2's west side by one site; it has not yet been laid out at both
levels, and the figures below come from the earlier flow. Run 93 is a clean build folder of both
levels at commit c0f34d7 on 8 threads, through `make signoff`, and run 94
is run 93's partition from its bank clock stage through the ECO of commit
a107a47, record *Partition clock port, trunk width and metal rules, runs
93 and 94*. The partition's clock now enters through a BUFx12 at its pin,
so that no clock pin of the partition is over the SDC's 90 ps clock path
limit under its own driving cell (worst 68.0 ps at SS in runs 93 and 94;
a clean build of 87b4d4f had read 93.5 ps at two pins on the port's net).
The top's clock trunk keeps each layer's width on M5 to M7, since the
kit allows no M6 or M7 wire of twice the minimum width (M7.W.3, seen at
(361.936, 3.824) um in a clean build of 87b4d4f). Run 93's partition
sign-off run failed on slack (-50.8 ps at four `skew_data` endpoints) and
slew (417.5 ps at the input of an ECO slew buffer placed beside a lone far
load); with that buffer beside its driver, run 94's sign-off run ends with
slack and electrical passing (+5.1 ps; 0 pins over) and only the mutant
bars open. Run 93's top stopped in its ECO: the ECO's route of its new
cells' nets left one M1 spacing marker between two abutting cells' output
nets (MAJIxp5 `_29106_` and NAND5xp2 `_29104_` at x = 4.104 um, y = 5.46
um), so run 93 has no top database past the detailed route, no top
sign-off run and no own checks. The top's rows of the table therefore stay
run 92's, on run 89's partition, with the trunk's old rule of twice the
width on M6 and M7. On run 93's top detailed route (0 markers), the trunk
rule has M5 to M7 at each layer's width (24, 32 and 32 nm) with twice the
spacing, and the new own metal rule check finds no M4 to M7 width that is
an even multiple of the minimum. That check does find line-end gaps under
the kit's rules at both levels (*Known issues*).

The paragraphs below and the table, but for its row that names run 94,
describe runs 89 to 92 and earlier, whose flow had the old port net and
trunk rule. runs/signoff.csv holds run 93's partition figures (its
`--record` run) and run 92's top figures.

Run 91, the top's first layout on this RTL, failed the sign-off's
`clocks` on the port skew (57.9 ps against 45.5 ps: nine response
registers behind three leaf delay buffers at 553.9 ps) and the own check
of the top's timing models (core_rst_n's check 1,558 ps pessimistic, since
commit 866744e gave that input a delay on `fabric_clk` beside its 900 ps
bound). The top's ECO now takes back the nearest delay buffer above a port
register more than 30 ps after the port registers' mean on the extracted
route, where setup below it allows, and runs its setup swaps again after
its routes; the models take a bounded input's bound at every end. The
capture-mode hold step of the top's ECO gave four reset pins 11 delay
cells (-21.0 to -27.4 ps before) in both runs.

The release run, run 83 (`make THREADS=8 signoff` from a clean checkout,
2 h 5 min), failed (record *Release run*). The partition's ECO rerouted a
line hop net for a margin cell (the port path at -17.8 ps) and judged slew
at SS alone (37 pins over at FF), and the top's global placement diverged
(GPL-0305). The ECO now leaves endpoints on nets over 20 um without a
margin cell and judges slew at SS and FF, and the top's placement lets
the density penalty grow by 3% an iteration instead of 5%; runs 84 to 88
ran the later stages from copies of run 83's build folder. Run 83 also
showed both clock mends of this flow: the partition's register that the
tree builder had hung on a trunk net (run 82: 60.118 ps at TT) now goes
onto a leaf, and the partition's clocks pass; the top's fed nets are cut
in up to three rounds, and the top's clock-path transition passes in run
87.

Besides the changes named above, the flow at head differs from runs 74
and 75's in these stages (record
*Partition route margin, runs 78 to 82*): the partition's tree and bank
clock stages take banks and nets in name order (runs 53 and 76 had routed
different trees for that reason), global placement holds the corridor's
east half to 50% density, the banks' M5 straps are doubled with an M5 pair
at the east core edge, the partition's ECO repairs setup again after its
slew passes and reads its constraints after the extraction, and the top's
ECO buffers the nets that its swaps leave over the slew limit. The
partition's detailed route now converges in 17 passes (39 minutes in run
83; run 53: 33 passes, 2 h 9 min).

The flow of runs 74 and 75 was as follows. The partition's stages are run
53's up to the detailed route; a stage of its own after it moves each
bank's clock buffer beside the bank's clock pins, onto the nearest core
VDD strap outside the banks' grid, and gives the buffers whose input was
over the limit a driver of their own. The bank clock pins fell from 93.2
to 96.0 ps at SS to 60.5 ps at most, and the partition's IR drop from
0.59% to 0.54% VDD (0.55% VSS unchanged), both now at bank 0 itself. The
top's stages are run 73's but for its ECO, which repairs paths from the
inputs to 14 ps instead of 2 ps: flat timing takes the ports'
mean-arrival reference over both levels' sinks, 10.1 ps later than the
top's own, and run 75's first ECO left `scan_in[2]` at +2.9 ps in the
top's timing and -4.0 ps flat. The view stage writes a model for hold
beside each timing model and exact reset checks. Run 73 (commit 76a3ed8,
on run 53) took the port skew from 45.21 to 40.22 ps by delaying only the
registers of a tree buffer that also drives other tree buffers; run 71
cut the net that fed the AHB's split leaves, so that no top pin is over
the 90 ps clock-path transition.

Earlier trials for the bank clocks were run and not landed, each recorded
with its cause: run 67 moved the bank buffers to the banks' clock pins,
inside a bank's grid halo, where the rails have no vias to M5, and the IR
drop rose to 0.90%; run 70 gave two of them BUFx24 and drivers of their
own at their places on run 53's routed database, and their rerouted nets
read up to 109.0 ps; run 72 built BUFx24 bank buffers in the tree stage
and its detailed route did not converge (190 markers after 24 passes).
Run 69 had the top's flow read the partition's models for hold and
failed the sign-off's slew check on six pins.

## RTL freeze

The RTL was first frozen at commit c1eb0c8. It changed after the freeze for
two reasons from reviews and reports: the lane count (the requirements'
size review, run as the lane trial, with a design review of its own,
rows L1 to L5 of the *Design review*) and the aligner's rotation selects
(one copy for each 64-bit group, from run 16's sign-off setup report). The
RTL was frozen again at commit ac2e565, and runs 50 to 52 are built from it.
It changed once more, at commit 1c7d5d6, for a reason from the gate-level
runs of runs 50 and 52: the assertion enables of both levels
(`check_enable` and the partition's `check_state`) armed on one random low
sample of a reset register, so the RTL checks of unreset units fired in
gate-level reset runs from some random starts (records *Gate-level fabric
reset run and check arming* and *Top gate-level fabric reset run and
IRQ.TRAP*). They now arm after three low samples in a row. Only the
assertions read them, but any change moves ABC's mapping, so both levels
were rebuilt. It was frozen again at commit 1c7d5d6, and changed once
more at commit 8bf1716 for two faults of the CTRL.FF_EN crossing found in
verification: a transfer that the fabric side started during a core reset
carried FF_EN from before a CTRL write made in that reset, and the core
copy took it first once the reset ended; and CTRL_SYNCED read 1 while a
transfer of an older value was still crossing. Both are in the top, so the
partition is unchanged; the testbench cases that found them are in the
core reset and AHB tests. The RTL is frozen again at commit 8bf1716.
The outline goal of the sign-off configurations follows the three-lane
outline (specification, section Outline); the locked limits keep the first
freeze's areas (9,987 and 53,360 um2) as ceilings.

## Targets and results

Results name the run that made them (runs/runs.rst). The partition's
rows are run 89: a clean build folder at commit bfcdc72 (RTL of 1c7d5d6
for the partition, which 8bf1716 left unchanged), 6 threads, with its
views and sign-off run. The top's rows are run 92: the RTL of 8bf1716 on
run 89's views, run 90's placement, run 91's clock tree and detailed
route (commit 98d8d2e), and the ECO, final database, sign-off run and own
checks of commit 9e60d68. The own checks and views rows are runs 89 and
92, a matching pair. Older runs are named where they differ.
The bench, mutant and coverage figures are from the sign-off runs, and
`.ci/run` repeats them on every landing.

| Target (specification) | Goal | Result | Source | State |
|---|---|---|---|---|
| Partition setup, SS, extracted, every mode | no negative slack | +5.2 ps after the ECO (-60.8 ps before; run 83: -17.8 ps) | sign-off, run 89 | met |
| Partition hold, SS and FF | no negative slack | +7.0 ps at SS, +0.0 ps at FF (0.022 ps) | sign-off, run 89 | met |
| Partition slew | Liberty's 320 ps | 0 pins over at SS, TT and FF (worst 318.0 ps at SS; run 83: 1 at SS, 37 at FF) | sign-off, run 89 | met |
| Partition routing, DRC, LVS | no marker, no short | 0 markers (detailed route 78 minutes on 6 threads, then the bank clock stage's and the ECO's routes), DRC and LVS pass | sign-off, run 89 | met |
| Partition IR drop | 0.5% per rail | 0.42% VDD at a leaf clock buffer, 0.45% VSS at the register tree's root buffer (run 74: 0.54% VDD, 0.55% VSS) | sign-off, run 89 | met |
| Partition RTL against the final netlist | every register proved | pass, 4 of 3,434 registers on random cycles (the combiner's stored field bit) | sign-off, run 89 | met |
| Partition clock | insertion within 595 ps, port skew 45.5 ps, clock-pin slew 60 ps at TT | 318 ps mean at SS, skew 75.4 ps; port skew 37.8 ps; clock pins at most 27.4 ps at TT; bank clock pins 224.7 to 238.2 ps against registers from 224.4 ps | sign-off, run 89 | met |
| Partition gate-level simulation | every run passes | 24 of 24 items | sign-off, run 89 | met |
| Partition power, workload | reported | 39.9 mW at SS | sign-off, run 89 | figure |
| Partition clock-path transition under its own SDC | 90 ps at every tree pin, every mode and corner | 0 pins over: worst 68.0 ps at SS, 54.0 ps at TT, 51.9 ps at FF (a clean build of 87b4d4f: 93.5 ps at SS) | `check-timing` (`clock_tree_partition`), run 94 | met |
| Top setup, SS, extracted, every mode | no negative slack | +2.8 ps after the ECO (-51.6 ps before) | sign-off, run 92 | met |
| Top hold, SS and FF | no negative slack | +12.9 ps at SS, +3.2 ps at FF | sign-off, run 92 | met |
| Top slew | Liberty's 320 ps, 90 ps at the partitions' inputs | 0 pins over (worst 317.7 ps at SS) | sign-off, run 92 | met |
| Top routing, DRC, LVS | no marker, no short | 0 markers after 5 passes (run 91), then the ECO's routes; DRC and LVS pass | sign-off, run 92 | met |
| Top IR drop | 1.5% per rail | 2.76% VDD, 1.71% VSS (run 75: 2.81%, 1.74%; run 54: 3.10%, 1.77%) | sign-off, run 92 | open |
| Top port buffers | a buffer at every port | every port, the 1,196 `vrf_wr_*` ports by a BUFx4 in three rows above each partition | sign-off, run 92 | met |
| Top clock | insertion 595 ps, port skew 45.5 ps, clock-pin slew 60 ps at TT | port skew 39.3 ps at SS (latest `u_rob.in_data[205]`; run 91: 57.9 ps before the ECO's take-back); clock pins at most 39.3 ps at TT | sign-off, run 92 | met |
| Top clock-domain crossings | every synchroniser as specified | pass; no scan chain ends on a synchroniser's first stage | sign-off, run 92 | met |
| Top gate-level simulation | every run passes | 24 of 24 items | sign-off, run 92 | met |
| Top power, workload | reported | 225.4 mW at SS | sign-off, run 92 | figure |
| Top RTL and equivalence | every register proved | pass | sign-off, run 92 | met |
| Flat timing across the hierarchy | setup and hold at SS and FF, every mode | pass: func SS setup +2.8 ps, hold +11.9 ps at SS and +0.0 ps at FF; shift and capture pass, capture with the resets timed (hold +11.9 ps at SS, +0.0 ps at FF) | `check-timing`, runs 89 and 92 | met |
| Clock through the hierarchy | insertion 595 ps, skew 100 ps over every sink | 423.2 to 535.7 ps over 16,808 sinks, skew 112.4 ps (run 91: 131.2 ps; run 75: 59.4 ps) | `check-timing`, runs 89 and 92 | open |
| Clock-path transition | 90 ps (specification, section Clock tree) at every tree pin, every mode and corner | 0 pins over: worst 79.6 ps at SS | `check-timing`, runs 89 and 92 | met |
| Scan chains | 4 a partition, 4 core and 1 fabric at the top | 4 x 846; 4 x 805 and 94 | runs 12, 15 | met |
| Scan shift simulation, final netlists | every chain shifts its length | pass, 4 chains in a partition, 21 at the top | `check-sim`, runs 89 and 92 | met |
| Four-state reset simulation | no unknown control output | pass at both levels | `check-sim`, runs 89 and 92 | met |
| Load rate, aligned eight-field loads | at most 128 cycles a load | 128 | sign-off bench, run 92 | met |
| Fault to vector-length report | at most 5 cycles | 5 | sign-off bench, run 92 | met |
| Unaligned eight-field loads | one beat a cycle | 129 cycles a load | sign-off bench, run 92 | met |
| Line pacing, three lanes | specification's pacing table | fill 64, 64, 160 and 192 cycles for 1, 2, 5 and 6 (64-bit) fields | sign-off bench, run 92 | met |
| Coverage, lines and branches | 90% | partition 98.6 / 96.8%, top 99.4 / 98.9% | sign-off, runs 89 and 92 | met |
| Mutants, top | 85% of all, 70% of control | 26 of 30, 17 of 20 | sign-off, run 92 | met |
| Mutants, partition | 85% of all, 70% of control | 24 of 30, 13 of 20 | sign-off, run 89 | open |
| Partition size | about 22,000 instances (plan) | 28,289 at synthesis, 33,322 final | run 89 | over plan, corrected in the specification |
| Top's own size | about 14,000 instances (plan) | 18,485 at synthesis (run 91; 18,471 before the CTRL crossing repair), 21,741 placed with the 1,196 port buffers (run 66) | runs 66 and 91 | over plan |
| Block, placed | about 102,000 (plan) | 144,869 (4 x 30,782 + 21,741, of them 1,196 port buffers) | runs 53 and 66 | over plan, corrected to about 141,000 |
| SRAM macros | 24 | 24 (8 at the top, 4 in each partition) | netlists | met |
| Unapproved cells, every stage | none | none in any stage of either level | `check_cells.py`, sign-off | met |
| SLVT share | at most 25% at each level | partition 11.8%, top 9.5% after the ECO stages | runs 89 and 92 | met |
| Starting utilization | partition 46%, top 52% | 46.0%, 52.0% | `check-layout`, runs 89 and 92 | met |
| Plain channels | at most 12 um | partition 0 um; top 5.06 um | `check-layout`, runs 89 and 92 | met |
| Outline | about 4:1; die areas 9,848 and 52,810 um2 | partition 91.15 x 107.52 um (9,801 um2), top 453.76 x 115.83 um (52,559 um2, 3.92:1) | sign-off goals, runs 89 and 92 | met |
| Hand-off views | views match their database, models within 5 ps of flat timing | LEF, netlist and SDC pass; each model with its model for hold within -1.7 to +1.8 ps (top) and -1.1 to +0.9 ps (partition) of flat timing at every port and corner (run 91: core_rst_n 1,558 ps pessimistic); manifest of 30 views | `make views RUN=89-92` | met |
| Sign-off at both levels | SIGNOFF PASS | partition OPEN (run 89: mutants), top OPEN (run 92: ir, levels) | sign-off runs | open |

The sizes are over the plan because the partition's skew crossbar (byte
slots that are bank words over 64 line bytes) and the top's 64-byte aligner
rotator map to more, smaller cells than the estimate assumed. Three lanes
only drop byte-mux sources (975 to 865), which saves 741 cells a partition.

## Verification

The testbench and reference model were written from the specification and
the interface. The requirements' reset sentences are tested by these runs
and cases:

| Requirement | Run | Case |
|---|---|---|
| Each reset alone, in mid-traffic | `core_reset`, `fabric_reset` | `core_reset_mid_traffic`, `fabric_reset_mid_traffic` |
| An access in the first cycle after each reset ends | `core_reset`, `fabric_reset` | `core_reset_first_cycle_after`, `c3_access_after_fabric_reset` |
| Each reset at its minimum length, alone, from the start state | `core_reset`, `fabric_reset` | power-up with one reset alone first |
| Both resets at their minimum length, together, from a random start state | every other run, `both_resets` | power-up, `r8_reset_random_start` |
| Resets in each cycle of a transfer between the clocks | `both_resets` | `reset_in_crossing_cycles` (core, fabric and both, over 48 core cycles) |
| No port accepts a transfer while the logic behind it is in reset | every reset run | monitors on the ready outputs, `ahb_hreadyout` and the status outputs |

The design review's cases of the three-lane change are in the directed run
(`back_to_back_chunk_ends`, `l1_chunk_end_mid_line`) and the pacing runs.
No check sees the write combiner dropping a load's past-end words, whose
only effect is when the load's drain starts.

The RTL runs start every register at 0. The sign-off's gate-level runs start
from random contents. In runs 50 and 52 `fabric_reset` failed once at each
level, on the assertion enables arming on one random low sample of a reset
register and on the bench expecting IRQ to read 0 after a power-up order in
which the specification allows 1 (records *Gate-level fabric reset run and
check arming* and *Top gate-level fabric reset run and IRQ.TRAP*). The
enables now arm after three low samples and the bench clears IRQ.TRAP after
that power-up, and every gate-level item passes at both levels (runs 53 and
54). The 60-start sweep of the earlier record was not repeated.

## Open items

- Top IR drop: 2.76% VDD at reorder slice 4 and 1.71% VSS (run 92; run
  75: 2.81% and 1.74%), 45 um from the nearest VDD bump, with M8 and M9 at
  the kit's maximum density, so 1.5% cannot be reached with the
  specification's bump pattern. With the partition at 0.42% VDD and 0.45%
  VSS (run 89), the sum is over 2% at the partitions' pins.
- Mutants of the partition: 24 of 30 and 13 of 20 (run 89, as every run
  since the lane change); the bank-0 pending case that one control survivor
  needs was shown unreachable from the ports. The top's `levels` stays
  open with them.
- Skew over both levels: 112.4 ps against 100 ps (run 92, `check-timing`;
  run 91: 131.2 ps). With run 89's bank clocks the partitions' sinks lie
  at 426.4 to 503.6 ps, inside the column's range, so the spread is the
  column's own: 423.2 ps at `u_align.last_beat` (a leaf held early by
  setup in the tree stage) to 535.7 ps at `u_rob.in_data[205]`. On run
  91's extracted route the leaves that the tree stage's balance delayed
  came out later than the leaves it left alone (those at most 502.7 ps;
  leaves with one delay buffer 510 to 520 ps, with two or three 511 to
  561 ps, SS, derates off), while its placement estimate had put them
  within 10 ps of its target: the estimate gives a leaf delay buffer less
  delay than the route. The ECO's take-back acts only on port registers
  (the sign-off's port skew), and the next registers over the limit
  (`clkbuf_leaf_44_core_clk_regs`, 540.7 ps on that reading) have 14.9 ps
  of setup at their inputs, less than their buffer's delay. The tree
  stage's leaf balance has to be judged on routed delays (its trial
  route read the column's last sink at 517.6 ps, the route 553.9 ps) or
  its buffers' estimate corrected.
- The release run: runs 76 and 77 stopped in the partition's detailed
  route, and run 83 ran to its end in 2 h 5 min and failed (partition
  ECO, top placement), *Release run*. No release run has been made at
  head; runs 89 to 92 ran stage by stage.

## Known issues

These break the kit's rules or the project's limits, and the sign-off
command does not report them. Figures are from runs 93 and 94 (record
*Partition clock port, trunk width and metal rules, runs 93 and 94*).

- Line-end gaps of the ASAP7 Design Rule Manual, measured by
  `check-layout` over the whole die: M1.S.2 (2,153 in the partition's
  GDS, 2,378 on the top's route), M1.S.4 (2,332, 2,125), M1.S.5 (962,
  842), M3.S.2 (981, 1,131), M4.S.3-4 (18, 16), M6.S.3-4 (0, 1). The M1
  and M3 markers are VIA12 pads beside cell pins and rails and the grid's
  M3 via pads beside signal wires, classes that the flow's stock block
  shows too. M4.S.3-4 and M6.S.3-4, signal wire ends beside the ends of
  grid via pads and straps, are beyond the stock block's classes; the flow
  at head keeps them out (run 95: 0 of each on the top's detailed route).
  `check-layout` fails on all of them.
- M7.W.3 at the top (a clean build of 87b4d4f, at (361.936, 3.824) um): the
  trunk's rule no longer draws even-multiple widths, and run 93's routed
  top has none, but no top GDS of the flow at head has been through the
  sign-off's DRC (`--only drc --seed 15` or otherwise).
- transpose_partition:electrical:slew/func/SS, slew/shift/SS and
  slew/capture/SS (clkbuf_0_core_clk/A and delaybuf_20_core_clk6819/A over
  the SDC's 90 ps clock path limit in a clean build of 87b4d4f): now 0
  pins over, worst 68.0 ps at SS (run 94). Run 93's partition sign-off
  failed slew/*/SS on another pin (417.5 ps at an ECO slew buffer), which
  the ECO of a107a47 mends in run 94.
- The top at head has no layout: run 93's top ECO stopped on an M1
  spacing marker between abutting cells, so the top's figures in the
  table are run 92's, made with the old trunk rule.

## Own checks

`make signoff` builds both levels to GDS, runs the sign-off command at both
levels and then these checks, in three phases that overlap the sign-off
runs and checks with the build (the partition to its views beside the top's
synthesis, the partition's sign-off run beside the top's build, the top's
sign-off run beside the checks; `THREADS` for the flow stages,
`SIGNOFF_JOBS` and `CHECK_THREADS` for the rest), each of which is first run on a planted fault
and must fail there:

| Target | What it checks |
|---|---|
| `check-timing` | flat setup and hold across the hierarchy in every mode at SS and FF (both final netlists, `read_spef -path` for each partition copy); core clock insertion (595 ps) and skew (100 ps) over every register and macro clock pin of both levels; the 90 ps clock-path transition at every pin of the clock tree in every mode at SS, TT and FF, flat and on the partition alone with its own SDC's driving cell |
| `check-sim` | scan shift through every chain of both final netlists; four-state reset simulation with every control output known after reset |
| `check-layout` | utilization as the specification defines it, plain channels of 12 um at most, the outline; the approved cell list and SLVT share on every netlist and database of every stage, ECO stages included; the committed cell list against a fresh derivation from the kit; over each level's whole GDS, the kit's M4 to M7 widths across the track (W.3 and the LEF's width table) and its line-end gaps on M1 to M9, which the sign-off's deck does not measure or reads only in sampled windows |
| `views` | the hand-off views of both levels (merged GDS, LEF, Liberty models and models for hold at SS, TT and FF, netlist, SPEF, each mode's SDC in `build/views`), then `check-views`: LEF against GDS, each Liberty model with its model for hold against flat timing of the same database, netlist against the routed database, each SDC read back |

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with its built-in slang front end, Verilator, Icarus Verilog, sby, and
KLayout. The ASAP7 kit comes from the ORFS platform. `make model` needs
Debian's `rumur` package and installs it when it is missing.

## Building and testing

The test command, which `.ci/run` runs on every landing:

    make ci

It runs the testbench, mutants and coverage at both levels, synthesizes both levels and
checks every netlist against the approved cell list, runs the timing
models' check script on its case of three inputs and an output and on two
faulty tables, takes the partition
through global placement (the flow stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
runs `signoff run --early` on the placed partition and on the top's netlist,
and holds the placed partition to its floorplan and scan targets.

Other targets: `make model` (the Murphi models, outside CI), `make
synth-<level>`, `make place-<level>`, `make groute-transpose_partition`
(global route of the placed partition and its congestion map), `make
cts-<level>`, `make groute-final-<level>`, `make route-<level>`, `make
eco-<level>` (the post-route ECO stage), `make final-<level>`, `make
views-transpose_partition` (abstract, SPEF and one timing model a corner
for the top), `make views` (every hand-off view of both levels and their
checks), `make pin-table` (the integration notes' pin tables), `make
pictures`, and `make signoff`. A stage runs again only when the content of
one of its inputs changes. The partition's detailed route took 78 minutes
on six threads with the flow at head (run 89), 39 minutes on eight in run
83 (17 passes; run 78: 47 minutes), and 2 h 9 min with run 53's placement and grid (33 passes; run
76 held one marker from its 32nd pass to its 52nd and was stopped after 3 h
54 min); its bank clock stage took 7 minutes and its ECO 44 minutes (run
83; 18 minutes in run 84; run 89 on six threads: 13 and 37 minutes). The
top took 75 minutes from its clock tree to its final database on eight
threads in runs 91 and 92 (detailed route 27 minutes, 5 passes; ECO 36
minutes with its clock and capture-mode steps; run 87: 30 minutes from
global placement, detailed route 17 minutes).
`make views RUN=name` records the run's name in the views' manifest.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review table, protocol models, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | behavioural models of the two SRAM macros, with the LEF's pins |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the reorder, credit, slot and marker protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | synthesis settings, the approved cell list and the Tcl stages of each level |
| `scripts/` | cell list generator, cell check, floorplan check, congestion map, feed points of the sign-off configurations, pin tables, the timing models' input checks and models for hold, the top column's cell counts and side route |
| `checks/` | own sign-off scripts: flat timing and clock tree, scan and reset simulations, layout, hand-off views |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs, run records and pictures |
| `tests/cases/` | test inputs written here |

## Release

No release has been made. Run 93 was a release attempt at c0f34d7 from a
clean build folder (the partition's first phase started by hand, then
`make THREADS=8 SIGNOFF_FLAGS=--record signoff`): the partition's sign-off
run failed on slack and slew, and the top's ECO stopped on an M1 spacing
marker (*Known issues*). Release 1.0 is the commit whose `make signoff`
from a clean checkout passes at both levels, with `signoff run --release`
at both levels, and neither has happened. The partition's sign-off run ends
in SIGNOFF OPEN (run 89; open: mutants), the top's in SIGNOFF OPEN (run 92;
open: ir, levels), and the own check of the skew over both levels fails
(run 92: 112.4 ps against 100 ps).

The release run was attempted as runs 76, 77 and 83 (record *Release
run*): `make THREADS=8 signoff` from clean checkouts, whose recipe runs in
three phases so that the sign-off runs and checks overlap the build. Runs
76 and 77 stopped in the partition's detailed route. Run 83 (commit
a451b05, `SIGNOFF_FLAGS=--record`) ran to its end in 2 h 5 min: the
partition's detailed route took 39 minutes (17 passes), its sign-off run
failed on the ECO's two faults above, and the top's global placement
diverged, so the top's sign-off and the own checks did not run. On the stage times
of runs 89 (six threads), 91 and 92 (eight), a release run at head takes
about 5 hours: the partition to its views about 2 h 40 min (its detailed
route 78 minutes and its ECO 37 minutes of it), the top from placement to
its final database about 1 h 20 min beside the partition's sign-off run
(its ECO 36 minutes), and the top's sign-off run 46 minutes (DRC 42
minutes of it).

Every item in *Open items* and every row of `signoff/pending` holds the
release bars. Of them, the top's IR drop (2.76% against 1.5% with the
specification's bump pattern) needs a decision outside the block: a bump
nearer the column, or a different split of the 2% between the levels. The
partition's mutant bars have been missed by three attempts (new tests in
two passes, then probes that showed each survivor unreachable from the
ports, *Testbench and mutants*), and stay open with their best figures,
24 of 30 and 13 of 20.
