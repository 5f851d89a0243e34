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

Each partition has three 64-bit lanes (`LANES` = 3 in the package), chosen
by a trial synthesis of three and four lanes (*Lane trial* record, runs 20
to 28). With three lanes, one-, two- and five-field loads, and six- and
seven-field loads of 64-bit elements, fill at half or a quarter of the line
rate (64, 64, 160, 192 and 224 cycles for a full register a field), while
aligned eight-field loads keep 128 cycles. This is a stated deviation from
the requirements, which planned only the drain rate to fall
(specification, section *Deviation from the planned rate*).

The design is **not signed off**. Run 96 laid out both levels in one
clean build folder (record *Grid line ends and abutting pins, runs 95 and
96*). Every stage that made its final databases ran on the stage inputs
of commit d6e4a37: the partition to its ECO on 8 threads at fa347e1, the
rest on 10 threads; the partition's final stage and the top's ECO and
final stage ran again in place after the commits that changed them. The
sign-off runs (`--record`) ran at b92f659 and the own checks at d6e4a37,
which differ in one fault case of `check-timing`. The partition's sign-off
run ends in SIGNOFF OPEN with only its mutant bars open. The top's ends
in SIGNOFF OPEN with 27 checks passed and two open: ir (the bump pattern)
and levels (the partition's mutants). `signoff run --only drc --seed 15` passes on the top's
GDS (111 of its 552 windows). On both levels' final GDS, the project's
whole-die metal rule check finds no M4 to M7 width of an even multiple of
the minimum and no line-end marker beyond the classes that the flow's
stock block shows too (*Known issues*).

![Top of run 96 after detailed route and fill: the column of top-level logic and reorder macros at the west end, the four partitions east of it](runs/top_routed_run96.png)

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

Results name the run that made them (runs/runs.rst). Every row is run
96 unless it names another run: the final databases of both levels, their
sign-off runs (runs/signoff.csv holds their `--record` figures), the
seed-15 DRC run, the own checks and the views. The bench, mutant and
coverage figures are from the sign-off runs, and `.ci/run` repeats them on
every landing.

| Target (specification) | Goal | Result | Source | State |
|---|---|---|---|---|
| Partition setup, SS, extracted, every mode | no negative slack | +5.7 ps after the ECO (-56.1 ps before) | sign-off | met |
| Partition hold, SS and FF | no negative slack | +19.0 ps at SS, +0.0 ps at FF | sign-off | met |
| Partition slew | Liberty's 320 ps | 0 pins over at SS, TT and FF (worst 315.4 ps at SS) | sign-off | met |
| Partition routing, DRC, LVS | no marker, no short | 0 markers (detailed route 80 minutes on 8 threads, 33 passes, then the bank clock stage's and the ECO's routes), DRC and LVS pass | sign-off | met |
| Partition IR drop | 0.5% per rail | 0.42% VDD, 0.44% VSS, both at a leaf clock buffer | sign-off | met |
| Partition RTL against the final netlist | every register proved | pass, 4 of 3,434 registers on random cycles (the combiner's stored field bit) | sign-off | met |
| Partition clock | insertion within 595 ps, port skew 45.5 ps, clock-pin slew 60 ps at TT | port skew 25.7 ps at SS; clock pins at most 24.0 ps at TT; insertion 261.5 to 318.2 ps at SS (views check); bank clock pins 229.1 to 232.6 ps against registers from 228.0 ps | sign-off | met |
| Partition gate-level simulation | every run passes | 24 of 24 items | sign-off | met |
| Partition power, workload | reported | 39.9 mW at SS | sign-off | figure |
| Partition clock-path transition under its own SDC | 90 ps at every tree pin, every mode and corner | 0 pins over: worst 67.8 ps at SS, 57.4 ps at TT, 54.4 ps at FF | `check-timing` (`clock_tree_partition`) | met |
| Top setup, SS, extracted, every mode | no negative slack | +4.2 ps after the ECO (-61.0 ps before) | sign-off | met |
| Top hold, SS and FF | no negative slack | +17.1 ps at SS, +4.1 ps at FF (+2.6 ps at FF over every check of the sign-off run) | sign-off | met |
| Top slew | Liberty's 320 ps, 90 ps at the partitions' inputs | 0 pins over (worst 289.7 ps at TT; partition inputs 78.4 ps at SS) | sign-off | met |
| Top routing, DRC, LVS | no marker, no short | 0 markers after 9 passes, then the ECO's routes; DRC (also with `--seed 15`) and LVS pass | sign-off | met |
| Top IR drop | 1.5% per rail | 2.76% VDD, 1.72% VSS | sign-off | open |
| Top port buffers | a buffer at every port | every port, the 1,196 `vrf_wr_*` ports by a BUFx4 in three rows above each partition | sign-off | met |
| Top clock | insertion 595 ps, port skew 45.5 ps, clock-pin slew 60 ps at TT | port skew 43.2 ps at SS (latest `u_rob.in_data[188]`); clock pins at most 38.7 ps at TT | sign-off | met |
| Top clock-domain crossings | every synchroniser as specified | pass; no scan chain ends on a synchroniser's first stage | sign-off | met |
| Top gate-level simulation | every run passes | 24 of 24 items | sign-off | met |
| Top power, workload | reported | 225.5 mW at SS | sign-off | figure |
| Top RTL and equivalence | every register proved | pass | sign-off | met |
| Flat timing across the hierarchy | setup and hold at SS and FF, every mode | pass: func SS setup +4.2 ps, hold +8.9 ps at SS and +0.0 ps at FF; shift and capture pass, capture with the resets timed | `check-timing` | met |
| Clock through the hierarchy | insertion 595 ps, skew 100 ps over every sink | 449.5 to 564.9 ps over 16,808 sinks, skew 115.4 ps | `check-timing` | open |
| Clock-path transition | 90 ps (specification, section Clock tree) at every tree pin, every mode and corner | 0 pins over: worst 67.8 ps at SS | `check-timing` | met |
| Scan chains | 4 a partition, 4 core and 1 fabric at the top | 3 x 843 and 844; 2 x 816, 2 x 817 and 96 | scan stitch stages | met |
| Scan shift simulation, final netlists | every chain shifts its length | pass, 4 chains in a partition, 21 at the top | `check-sim` | met |
| Four-state reset simulation | no unknown control output | pass at both levels | `check-sim` | met |
| Load rate, aligned eight-field loads | at most 128 cycles a load | 128 | sign-off bench | met |
| Fault to vector-length report | at most 5 cycles | 5 | sign-off bench | met |
| Unaligned eight-field loads | one beat a cycle | 129 cycles a load | sign-off bench | met |
| Line pacing, three lanes | specification's pacing table | fill 64, 64, 160 and 192 cycles for 1, 2, 5 and 6 (64-bit) fields | sign-off bench | met |
| Coverage, lines and branches | 90% | partition 98.6 / 96.8%, top 99.4 / 98.9% | sign-off | met |
| Mutants, top | 85% of all, 70% of control | 26 of 30, 17 of 20 | sign-off | met |
| Mutants, partition | 85% of all, 70% of control | 24 of 30, 13 of 20 | sign-off | open |
| Partition size | about 22,000 instances (plan) | 28,289 at synthesis, 33,256 final | run 96 | over plan, corrected in the specification |
| Top's own size | about 14,000 instances (plan) | 18,485 at synthesis (run 91; 18,471 before the CTRL crossing repair), 21,741 placed with the 1,196 port buffers (run 66) | runs 66 and 91 | over plan |
| Block, placed | about 102,000 (plan) | 144,869 (4 x 30,782 + 21,741, of them 1,196 port buffers) | runs 53 and 66 | over plan, corrected to about 141,000 |
| SRAM macros | 24 | 24 (8 at the top, 4 in each partition) | netlists | met |
| Unapproved cells, every stage | none | none in any stage of either level | `check_cells.py`, sign-off | met |
| SLVT share | at most 25% at each level | partition 11.7%, top 9.0% after the ECO stages | `check-layout` | met |
| Starting utilization | partition 46%, top 52% | 46.0%, 52.0% | `check_layout.py`, run by hand (see *Known issues*) | met |
| Plain channels | at most 12 um | partition 0 um; top 5.06 um | `check_layout.py`, run by hand | met |
| Outline | about 4:1; die areas 9,848 and 52,810 um2 | partition 91.15 x 107.52 um (9,801 um2), top 453.76 x 115.83 um (52,559 um2, 3.92:1) | sign-off goals, `check_layout.py` | met |
| Hand-off views | views match their database, models within 5 ps of flat timing | LEF, netlist and SDC pass; each model with its model for hold within -1.8 to +2.0 ps (top) and -1.2 to +1.1 ps (partition) of flat timing at every port and corner | `views` | met |
| Sign-off at both levels | SIGNOFF PASS | partition OPEN (mutants), top OPEN (ir, levels) | sign-off runs | open |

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

- Top IR drop: 2.76% VDD at reorder slice 4 and 1.72% VSS at slice 0,
  45 um from the nearest VDD bump, with M8 and M9 at the kit's maximum
  density, so 1.5% cannot be reached with the specification's bump
  pattern (record *Power grids of both levels*). With the partition at
  0.42% VDD and 0.44% VSS, the sum is over 2% at the partitions' pins.
- Mutants of the partition: 24 of 30 and 13 of 20, as in every run since
  the lane change; the bank-0 pending case that one control survivor needs
  was shown unreachable from the ports. The top's `levels` stays open with
  them.
- Skew over both levels: 115.4 ps against 100 ps (`check-timing`), from
  449.5 ps at the earliest sink to 564.9 ps at the latest. The leaves
  that the top's tree stage delays come out later on the route than its
  placement estimate gives them (record *CTRL crossing repair and bank
  clock arrival, runs 89 to 92*); the tree stage's leaf balance has to be
  judged on routed delays or its buffers' estimate corrected.
- No release run: run 96 is one clean build folder, but stages ran again
  in place after the commits that mended the faults it found, and not as
  one `make signoff` from a clean checkout.

## Known issues

These break the kit's rules or the project's limits, and the sign-off
command does not report them.

- Line-end gaps of the ASAP7 Design Rule Manual that `check-layout`'s
  metal rule check finds over each level's whole GDS: M1.S.2 (2,140 in
  the partition, 2,331 at the top), M1.S.4 (2,307, 2,202), M1.S.5 (978,
  838) and M3.S.2 (1,007, 1,167). They are VIA12 pads beside cell pins
  and rails and the grid's M3 via pads beside signal wires, the classes
  that the flow's stock block shows too (record *Partition clock port,
  trunk width and metal rules, runs 93 and 94*). `check-layout` fails on
  them, and so stops before its utilization, channel and outline script,
  which was run by hand on run 96 and passes at both levels.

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
one of its inputs changes. In run 96 the partition took 2 h 28 min to its
views on 8 threads (detailed route 80 minutes, 33 passes; bank clock stage
12 minutes; ECO 32 minutes), and the top, on 10 threads beside the
partition's sign-off run, 34 minutes from its floorplan to its detailed
route (21 minutes, 9 passes), 13 minutes of ECO and 2 of final stage; the
top's sign-off run beside the own checks took 58 minutes, and its DRC
alone with `--seed 15` 17 minutes.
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

No release has been made. Release 1.0 is the commit whose `make signoff`
from a clean checkout passes at both levels, with `signoff run --release`
at both levels, and neither has happened. In run 96 the partition's
sign-off run ends in SIGNOFF OPEN (open: mutants), the top's in SIGNOFF
OPEN (open: ir, levels), and the own checks of the skew over both levels
and of the line-end gaps fail. The earlier release attempts are in the
record *Release run* (runs 76, 77 and 83) and in run 93.

Every item in *Open items* and every row of `signoff/pending` holds the
release bars. Of them, the top's IR drop (2.76% against 1.5% with the
specification's bump pattern) needs a decision outside the block: a bump
nearer the column, or a different split of the 2% between the levels. The
partition's mutant bars have been missed by three attempts (new tests in
two passes, then probes that showed each survivor unreachable from the
ports, *Testbench and mutants*), and stay open with their best figures,
24 of 30 and 13 of 20.
