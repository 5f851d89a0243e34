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

![Top level of run 36 after detailed route and fill: the column with the reorder macros at the west end, the four partitions along the north edge](runs/top_routed_run36.png)

Each partition has three 64-bit lanes (`LANES` = 3 in the package), chosen
by a trial synthesis of three and four lanes (*Lane trial* record, runs 20
to 28). With three lanes, one-, two- and five-field loads, and six- and
seven-field loads of 64-bit elements, fill at half or a quarter of the line
rate (64, 64, 160, 192 and 224 cycles for a full register a field), while
aligned eight-field loads keep 128 cycles. This is a stated deviation from
the requirements, which planned only the drain rate to fall
(specification, section *Deviation from the planned rate*).

The design is **not signed off**. The last full sign-off runs are of the
four-lane RTL: the partition's run 12 and the top's run 16, both SIGNOFF
FAIL. Since then the RTL moved to three lanes, and the flows of both levels
changed at the causes of those runs' misses. Those changes were each judged
on their own trial runs (runs 29 to 43), and the landed flow with all of
them reaches global route with no overflow at either level: the partition
at -40.5 ps on three `line_out` ports (run 46), the top at +5.4 ps with
hold met at SS and FF (run 47, on run 12's partition views). The top's
detailed route of run 47 ended at the router's own count with 103 markers,
all from the two causes already found in run 36 (the clock trunk's M5 and
the supply stripes at partition 0's west edge, run 48). No level of the
new RTL has been through the sign-off run, so every sign-off row below
still stands in `signoff/pending` with its figure.

## RTL freeze

The RTL was first frozen at commit c1eb0c8. It changed after the freeze for
two reasons from reviews and reports: the lane count (the requirements'
size review, run as the lane trial, with a design review of its own,
rows L1 to L5 of the *Design review*) and the aligner's rotation selects
(one copy for each 64-bit group, from run 16's sign-off setup report). The
RTL is frozen again at commit ac2e565. The outline goal of the sign-off
configurations follows the three-lane outline (specification, section
Outline); the locked limits keep the first freeze's areas (9,987 and
53,360 um2) as ceilings.

## Targets and results

Results name the run that made them (runs/runs.rst). Runs 12 and 16 are
the full sign-off runs of the four-lane RTL (flows of commits 47c2ded and
2bb67a2). Trial runs since then are marked with the stage they reached. The
bench, mutant and coverage figures are from `make bench` at commit 0dda9e8,
and `.ci/run` repeats them on every landing.

| Target (specification) | Goal | Result | Source | State |
|---|---|---|---|---|
| Partition setup, SS, extracted | no negative slack | -109.3 ps at the line_out ports, -48.3 ps inside | sign-off, run 12 | open |
| | | landed flow, three lanes: -40.5 ps on three `line_out` descriptor ports at global route, the crossbar within 1 ps | global route, run 46 | trial |
| Partition hold, SS and FF | no negative slack | -1.6 ps at FF (one scan path) | sign-off, run 12 | open |
| Partition slew | Liberty's 320 ps | 146 pins over at SS; 16 at global route of run 33 | sign-off, run 12; run 33 | open |
| Partition routing | no marker, no short | 7 markers, 3 shorts after 30 passes (the router was still converging) | sign-off, run 12 | open |
| Partition DRC | no class beyond a stock block's | pass | sign-off, run 12 | met |
| Partition IR drop | 0.5% per rail | 2.0%; new grid 0.63% VDD, 0.62% VSS | sign-off, run 12; `ir` check, run 42 | open |
| Partition RTL against the final netlist | every register proved | 439 registers differ (run 12); with the new synthesis the check passes, 11,736 of 11,740 points proved and 4 on random cycles | sign-off, run 12; `rtl` check, run 29 | open (4 points) |
| Partition clock | insertion within 595 ps, skew | 299 ps mean at SS, skew 74 ps | sign-off, run 12 | met inside the partition |
| Partition power, workload | reported | 40.5 mW at SS, banks from their Liberty | `ir` check, run 42 | figure |
| Top setup, SS, extracted | no negative slack | -124.7 ps (242 endpoints) | sign-off, run 12 views, run 16 | open |
| | | -14.3 ps (9 endpoints, aligner into the line register) after a full route; ECO swaps on run 16's copy: +2.4 ps; landed flow +5.4 ps at global route | `slack` check, runs 36 and 39; run 47 | trial |
| Top hold, SS and FF | no negative slack | -5.3 ps at FF; -1.0 ps (run 36); +4.0 ps after ECO swaps (run 39) | sign-off, runs 16, 36, 39 | open |
| Top slew | Liberty's 320 ps | 168 pins over at SS (run 16); 11 (run 36) | sign-off, `electrical` check | open |
| Top routing | no marker, no short | 15,493 markers after 3 passes (run 16); 75 markers, 8 shorts after the router's own 55 passes (run 36); landed flow 103 markers, 12 shorts, same two causes (run 48) | `routing` check; router, run 48 | open |
| Top DRC, LVS | no class beyond a stock block's, no short | 1,276 DRC markers, 269 shorts | sign-off, run 16 | open |
| Top IR drop | 1.5% per rail | 18.4% (run 16); new grid 2.65% VDD, 1.63% VSS | `ir` check, runs 16 and 43 | open |
| Top port buffers | a buffer at every port | 1,196 partition-driven ports unbuffered; with rows above the partitions all buffered at 48.3 ps | sign-off, run 16; trial run 41 | open |
| Top clock | insertion 595 ps, skew 100 ps, port skew | 504 ps mean, skew 94 ps, port skew 42.5 ps (limit 45.5) | sign-off, run 16 | met at the top |
| Top power, workload | reported | 304.1 mW at SS (run 16, macros counted twice then) | sign-off, run 16 | figure |
| Top RTL and equivalence | every register proved | pass (run 16); new synthesis, every point proved | sign-off, runs 16 and 29 | met |
| Flat timing across the hierarchy | setup and hold at SS and FF, every mode | func SS setup -124.7 ps, FF hold -5.3 ps | `checks/timing`, runs 12 and 16 | open |
| Clock through the hierarchy | insertion 595 ps, skew 100 ps over every sink | 406 to 560 ps, skew 154.1 ps; new tree 91.2 ps at global route | `checks/timing`, runs 12 and 16; run 40 | open |
| Clock-path transition | 90 ps (specification, section Clock tree) at every tree pin, every mode and corner | one pin over, 101.0 ps at SS (partition 1's first clock buffer) | `checks/timing`, runs 12 and 16 | open |
| Scan chains | 4 a partition, 4 core and 1 fabric at the top | 4 x 846; 4 x 805 and 94 | runs 12, 15 | met |
| Scan shift simulation, final netlists | every chain shifts its length | pass at both levels | `checks/sim`, runs 12 and 16 | met |
| Four-state reset simulation | no unknown control output | pass at both levels | `checks/sim`, runs 12 and 16 | met |
| Load rate, aligned eight-field loads | at most 128 cycles a load | 128 | bench run `workload` | met |
| Fault to vector-length report | at most 5 cycles | 5 | bench run `faults` | met |
| Unaligned eight-field loads | one beat a cycle | 129 cycles a load | bench run `unaligned` | met |
| Line pacing, three lanes | specification's pacing table | fill 64, 64, 160 and 192 cycles for 1, 2, 5 and 6 (64-bit) fields | bench run `unaligned` | met |
| Coverage, lines and branches | 90% | partition 99.0 / 97.4%, top 99.6 / 99.1% | `make bench` | met |
| Mutants, top | 85% of all, 70% of control | 26 of 30, 17 of 20 | `make bench` | met |
| Mutants, partition | 85% of all, 70% of control | 24 of 30, 13 of 20 | `make bench` | open |
| Partition size | about 22,000 instances (plan) | three lanes: 28,392 at synthesis, 30,716 placed | run 33 | over plan, corrected in the specification |
| Top's own size | about 14,000 instances (plan) | 18,401 at synthesis, 19,148 placed | run 29 | over plan |
| Block, placed | about 102,000 (plan) | 142,012 (4 x 30,716 + 19,148); 143,832 with four lanes | runs 25 to 29, 33 | over plan, corrected to about 141,000 |
| SRAM macros | 24 | 24 (8 at the top, 4 in each partition) | netlists | met |
| Unapproved cells, every stage | none | none in any stage of either level, ECO trials included | `check_cells.py` | met |
| SLVT share | at most 25% at each level | partition 12.0%, top 10.9% (runs 12, 16); 16.4% after the top's ECO swaps (run 39) | `check_cells.py` | met |
| Starting utilization | partition 46%, top 52% | 46.0%, 52.0% | `check_layout.py`, runs 12 and 16 | met |
| Outline | about 4:1; the three-lane die areas, 9,848 and 52,810 um2 | 460.7 x 115.8 um (four lanes, run 16); the three-lane floorplan stages give 91.58 x 107.52 um and 455.92 x 115.83 um (3.94:1), not routed yet | `check_layout.py`, sign-off goals | open |
| Plain channels | at most 12 um | partition 0 um; top 5.06 um | `check_layout.py`, runs 12 and 16 | met |
| Hand-off views | views match their database, models within 5 ps of flat timing | LEF, netlist and SDC pass; models optimistic by up to 23.8 ps (partition) and 41.5 ps (top inputs) | `make views`, runs 12 and 16 | open |
| Sign-off at both levels | SIGNOFF PASS | FAIL at both levels | sign-off runs 12 and 16 | open |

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

## Open items

- Rebuild both levels with the three-lane RTL and every flow change of
  runs 29 to 43, and take them through the full sign-off run. Until then
  the rows of runs 12 and 16 stand.
- Top routing: 75 markers are left after the router's own passes (run 36),
  57 of them where the column's VSS M5 stripe and M6 stripe ends meet
  partition 0's `line_in` pins, and 18 M5 rect-only markers on the clock
  trunk's doubled M5 width. Both changes routed clean on a copy; they belong
  in the grid and tree stages. The landed flow's top (run 48) ends with 103
  markers from the same two causes.
- Top IR drop: the new grid reads 2.65% at the column's west edge, 45 um
  from the nearest VDD bump, with M8 and M9 at the kit's maximum density, so
  1.5% cannot be reached with the specification's bump pattern. With the
  partition at 0.63%, the sum is over 2% at the partitions' pins (1.95% VDD,
  2.14% VSS).
- Partition grid: the fixed grid raises the global-route overflow from 1 to
  68 (run 42), under bank 3's pin corner and in the corridor's east half.
- Top port buffers need rows above the partitions, and the partition's
  `vrf_wr_*` budget must leave 50 ps for the buffer and the wire to the
  north edge (410 ps outside).
- Partition: four registers of the `rtl` check rest on random cycles (the
  field bit of the combiner's word address is stored instead of derived);
  the partition's ECO stage has not completed a run; its detailed route
  with the new flow has not been run.
- The aligner's select copies showed no gain at global route on run 16's
  placement (runs 37 to 40). With the column's placement fix the landed
  flow meets setup at global route (+5.4 ps, run 47); the copies are judged
  again after its detailed route.
- Timing models of both levels are optimistic against flat timing of their
  own databases (no derates in `write_timing_model`, one table for an
  output's setup and hold).
- Mutants of the partition: 24 of 30 and 13 of 20; the bank-0 pending case
  that one control survivor needs was shown unreachable from the ports.

## Own checks

`make signoff` builds both levels to GDS, runs the sign-off command at both
levels and then these checks, each of which is first run on a planted fault
and must fail there:

| Target | What it checks |
|---|---|
| `check-timing` | flat setup and hold across the hierarchy in every mode at SS and FF (both final netlists, `read_spef -path` for each partition copy); core clock insertion (595 ps) and skew (100 ps) over every register and macro clock pin of both levels; the 90 ps clock-path transition at every pin of the clock tree in every mode at SS, TT and FF |
| `check-sim` | scan shift through every chain of both final netlists; four-state reset simulation with every control output known after reset |
| `check-layout` | utilization as the specification defines it, plain channels of 12 um at most, the outline; the approved cell list and SLVT share on every netlist and database of every stage, ECO stages included; the committed cell list against a fresh derivation from the kit |
| `views` | the hand-off views of both levels (merged GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, each mode's SDC in `build/views`), then `check-views`: LEF against GDS, Liberty against flat timing of the same database, netlist against the routed database, each SDC read back |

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
checks every netlist against the approved cell list, takes the partition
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
one of its inputs changes. The partition's detailed route took about two
hours on eight threads (run 12), and the top's about an hour on five
(run 36).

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
| `scripts/` | cell list generator, cell check, floorplan check, congestion map, feed points of the sign-off configurations, pin tables, the top column's cell counts and side route |
| `checks/` | own sign-off scripts: flat timing and clock tree, scan and reset simulations, layout, hand-off views |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs, run records and pictures |
| `tests/cases/` | test inputs written here |

## Release

No release has been made. Release 1.0 is the commit whose `make signoff`
from a clean checkout passes at both levels, with `signoff run --release`
at both levels, and neither has happened: the last full sign-off runs
(partition run 12, top run 16, both of the four-lane RTL) end in SIGNOFF
FAIL, and no full build of the three-lane RTL with the current flow has
been routed. Every item in *Open items* and every row of `signoff/pending`
holds the release bars. Of them, the top's IR drop (2.65% against 1.5% with
the specification's bump pattern) needs a decision outside the block: a
bump nearer the column, or a different split of the 2% between the levels.
The partition's mutant bars have been missed by three attempts (new tests
in the last two passes, then probes that showed each survivor unreachable
from the ports, *Testbench and mutants*), and stay open with their best
figures, 24 of 30 and 13 of 20.
