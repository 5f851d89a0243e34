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

![Top level after global placement: the column with the reorder macros at the west end, the four partitions along the north edge](runs/top_placement.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed on their floorplans with scan flops and clock gates; the
partition's clock tree is built; nothing is routed yet.

## Targets and results

The testbench, mutant, synthesis and partition placement figures are from the
clean-checkout run of `.ci/run` on commit 677442c (16 minutes, passed). The
top's placement and the partition's global route and clock tree are from the
runs listed in [runs/runs.rst](runs/runs.rst), on the same RTL except runs 01
to 05, which used earlier trees. Later commits change only documents and run
records.

| Target (specification) | Goal | Result | Source | State |
|---|---|---|---|---|
| Core clock, placed timing at SS | 909 ps, WNS -45 ps or better at placement | partition +11.9 ps, top +0.7 ps | runs 06, 07 | met at placement |
| Partition after clock tree, SS / FF | no negative slack | setup +4.3 / +169.6 ps, hold +16.3 / +7.8 ps | run 05 | met, before routing |
| Global route of the partition | no overflow | 1,102 overflows, SS WNS -463 ps on its parasitics | run 03 | open |
| Scan chains | 4 a partition, 4 core and 1 fabric at the top | 4 x 846; 676, 676, 676, 677 and 94 flops | runs 06, 07 | met |
| Load rate, aligned eight-field loads | at most 128 cycles a load | 128 | bench run `workload` | met |
| Fault to vector-length report | at most 5 cycles | 5 | bench run `faults` | met |
| Unaligned eight-field loads | one beat a cycle | 129 cycles a load | bench run `unaligned` | met |
| Mutants, top | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 control | `.ci/run` | met |
| Mutants, partition | 26 of 30, 14 of 20 control | 28 of 30, 13 of 20 control | `.ci/run` | open, in `signoff/pending` |
| Partition size | about 22,000 instances | 29,420 at synthesis, 31,608 placed and repaired | synthesis, run 06 | over plan |
| Top's own size | about 14,000 instances | 18,205 at synthesis, 19,733 placed and repaired | synthesis, run 07 | over plan |
| SRAM macros | 24 | 24 (8 at the top, 4 in each partition) | netlists | met |
| Unapproved cells, every netlist | none | none | `make check-cells` | met |
| SLVT share | at most 25% at each level | 11.3% partition, 4.5% top at synthesis; at most 12.4% in any placed database | `make check-cells` | met |
| Starting utilization | partition 46%, top 52% | 46.0%, 51.9% | runs 06, 07 | met |
| Outline | about 4:1, partitions in a row along the north edge | 457.2 x 115.8 um, 3.95:1 | run 07 | met |
| Plain channels | at most 12 um | 3.0 um | run 07 | met |
| Clock insertion and skew through the hierarchy | 595 ps, 100 ps at SS | partition alone 313 ps mean, 290 to 346 ps | run 05 | not measured |
| Static IR drop | 1.5% top, 0.5% partition | not run | | open |
| Routing layers | partition M6, top M7, M8 and M9 power | grids built to M6 and M9; no signal routed | | open |
| Constraints and taps before routing | `signoff run --early` | PARTIAL with nothing failing at both levels | `.ci/run` | met |
| Sign-off at both levels | SIGNOFF PASS | not run past `--early` | | open |

The sizes are over the plan because the partition's skew crossbar (a byte
gather of 32 slots over 64 line bytes) and the top's 64-byte aligner rotator
map to more, smaller cells than the estimate assumed. Three lanes a partition
would shrink the crossbar, but that variant changes the write port and the
line pacing and has not been built, so `LANES` stays 4.

## Open items

- The partition overflows at global route (crossbar wiring over the line
  corridor), so detailed routing has not started. The run records say what was
  tried and what comes next.
- The partition's control mutants are one short of the bar (13 of 20), which
  stands as an open row in `signoff/pending`. The survivors are listed in the
  `.ci/run` output; four of them change only the banks' write mask or their
  idle address pins, which no port shows, and a test that reaches the other
  three is still owed.
- Gate-level simulation of the synthesized netlists passes with assertions
  off; one AHB handshake assertion still fires before reset from a random
  start. The final netlists do not exist yet.
- The top meets placed timing by only 0.7 ps: the reorder read data runs
  through the aligner's rotator in one cycle. Registering it first is the next
  RTL change.
- Not run yet: clock tree and routing of the top, GDS, the partition's
  routed views, the full `signoff run` at either level, flat timing across the
  hierarchy, IR drop, coverage, and the own scripts for scan shift simulation,
  four-state reset simulation and hierarchy clock skew.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with its built-in slang front end, Verilator, Icarus Verilog, sby, and
KLayout. The ASAP7 kit comes from the ORFS platform. `make model` needs
Debian's `rumur` package and installs it when it is missing.

## Building and testing

The test command, which `.ci/run` runs on every landing:

    make ci

It runs the testbench and mutants at both levels, synthesizes both levels and
checks every netlist against the approved cell list, takes the partition
through global placement (the flow stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
runs `signoff run --early` on the placed partition and on the top's netlist,
and holds the placed partition to its floorplan and scan targets.

Other targets: `make model` (the Murphi models, outside CI), `make
synth-<level>`, `make place-<level>`, `make groute-transpose_partition`,
`make pictures`, and `make signoff`, which is meant to rebuild every level to
GDS and run the sign-off command; it stops at placement today.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review table, protocol models |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | behavioural models of the two SRAM macros, with the LEF's pins |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the reorder, credit, slot and marker protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | synthesis settings, the approved cell list and the Tcl stages of each level |
| `scripts/` | cell list generator, cell check, floorplan check |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs, run records and pictures |
| `tests/cases/` | test inputs written here |
