# Chiton-PPD

Chiton-PPD is the pulsed-RF point-in-pulse and pulse-profile detector of a vector network
analyzer's receiver ASIC, in IHP SG13G2 at 133.33 MHz. Four identical receiver
partitions (`chiton_rx`, hardened and placed four times) each take one 16-bit IF sample
per cycle, mix it to baseband with a 32-bit NCO, filter and decimate the samples inside
the pulse window with a 27-tap halfband filter, accumulate a 256-bin pulse profile in
two SRAMs and form a point-in-pulse result once per pulse period. The top (`chiton_top`)
holds the pulse timing generator, the AXI4-Lite register file, the result merger with
two readout buffers and a 64-bit AXI4-Stream, memory BIST with a JTAG TAP, and two stages
of a passing 144-bit calibration bus.

![routed top level](doc/images/chiton_top_routed.png)

The picture shows the routed top level of release 1.1 (run r013, drawn by
`make layout-pictures`):
the four partitions in the west column with the TopMetal2 supply straps across them and
the TopMetal1 bridges in the channels between them, the top's own column on the east
with its TopMetal1 straps and the supply taps at its north and south ends, and the two
readout buffers in its north-east and south-east corners.
[The routed partition](doc/images/chiton_rx_routed.png) has its two SRAMs along the
north edge. [The ECO of release 1.1](doc/images/chiton_top_eco.png) shows the part of the
top column between x 1740 and 2300 um and y 930 and 1260 um, with the nets that the ECO
touched highlighted over the cells.

## Status

**Release 1.1 is signed off at both levels.** It adds `STATUS.DROPPED` as a metal-only
ECO of the top on the base layers of release 1.0. One `make signoff` in a clean clone of
commit 8de1cf2 (run r013) rebuilt release 1.0 from its commit, took the ECO on its routed
top, rebuilt the partition from the sources, wrote the hand-off views and gave
SIGNOFF PASS at `chiton_rx` (29 checks) and at `chiton_top` (31 checks, the frozen check
against release 1.0 among them), with every own check passing, in 6,329 s. No item is pending. The figures below come from that run; the
[checklist](doc/checklist.rst) gives every target of the specification with its figure.
Releases 1.1 and 1.0 are described below, and the [release notes](doc/release-notes.rst)
list what changed.

The RTL of release 1.1 is frozen (see [the specification](doc/specification.rst), section
RTL freeze). Runs are recorded in [runs/](runs/runs.rst) and excerpted in
[runs/signoff/](runs/signoff/).

| target | specification | measured (r013) | source |
|---|---|---|---|
| timing, partition | 7.5 ns; setup at slow, hold at fast, in all four modes | setup +0.162 ns, hold +0.105 ns; 84 of 84 slack items | `chiton_rx` |
| timing, top | as above | setup +0.115 ns, hold +0.090 ns; 84 of 84 slack items; the new paths have at least +3.19 ns of setup and +0.31 ns of hold | `chiton_top`, the ECO's log |
| flat timing across the hierarchy | every mode at both corners | setup +0.115 ns, hold +0.090 ns, no net unannotated | `make flat-timing` on the runs' parasitics |
| other clocks | AXI4-Lite 66.7 MHz, JTAG 20 MHz, scan shift 25 MHz | met; clocks 44 of 44, crossings 10 of 10 | `chiton_top` |
| port registers against the mean clock | within 300 ps | partition +0.044 ns, top -0.080 ns | `make check-clocks-rx`, `check-clocks-top` |
| cells | about 15,000 a partition, 14,000 in the top, 74,000 in all | 14,612, 13,826, 72,274 (synthesis of the 1.1 RTL; the layout's cells are release 1.0's) | size checks |
| partition outline and utilization | 52% at the start, frozen | 1614.72 x 665.28 um, 0.520 at the floorplan | goals, `make check-floorplan-rx` |
| top outline, channels | frozen; channels at most 30 um | 2335.20 x 2797.20 um; 30.00 um | goals, `make check-decap-top` |
| throughput | four 133 MS/s streams | 533.3 input samples per us | bench `workload` |
| static IR drop | 0.6% in a partition, 1.0% at the top | partition 0.064%, top 0.853% (VDD) with each partition's 47.1 mW counted | ir checks |
| power at the peak workload | | 215.2 mW at typical, 179 mA a rail, 51% of it through the south taps | `chiton_top` power, `make tap-currents` |
| DRC, LVS | clean on the merged GDS | clean at both levels (the kit's extra rules left out, as at a release) | drc, lvs checks |
| antennas, fill, decap | none; density on every layer; decap in every gap | none; density rules met; no gap | antenna, drc, `make check-decap-rx`, `check-decap-top` |
| spare cells | about 1%, every flop within 150 um | partition 1.24%, 112.2 um; top 1.39% free after the ECO took 6 cells, 125.3 um | `make check-spares-rx`, `check-spares-top` |
| MBIST | all ten SRAMs from the TAP, on the final netlist | passes, status 0x06 | `make check-mbist-rx`, `check-mbist-top` |
| scan | eight chains a level | shift and capture pass on both final netlists; the flop that holds `DROPPED` keeps its place in its chain | `make check-scan-rx`, `check-scan-top` |
| mutants | 85% and 70% | partition 26 of 30 and 16 of 20, top 28 of 30 and 17 of 20 | mutants checks |
| coverage | 90% of lines and branches | partition 98.7% and 99.1%, top 98.7% and 96.9% | coverage checks |

Closed: the specification, interface and integration notes; the reference model and
the self-checking testbench (twelve runs, bit-exact); the RTL of both levels, frozen;
constraints in four modes; synthesis, scan, clock trees, routing, the ECO stages and GDS
of both levels; release 1.0 rebuilt from its commit and equal to it; the metal-only ECO
of release 1.1; the hand-off views and their read-back; the whole sign-off of both levels
in one `make signoff`; the project's own checks, each seen to fail on a bad case.

Open and noticed:
- four mutants of the partition's draw survive; none is seen at a port, for the reasons
  in run record r010, and runs from random register values (`make bench-random`) pass
  with the three reset mutants among them, so those resets do not show at a port;
- sign-off's mutant draw put no mutant on the new lines of 1.1; fifteen mutants of those
  lines, applied by hand in scratch copies, were each caught by the bench run `dropped`
  (not committed);
- the bench drives `RESULT_DROPS` to saturation but not `PROFILE_DROPS` (about 24 million
  cycles), and checks the cycle in which `DROPPED` rises only to within the 8 to 16
  cycles between two reads; the twelve runs take about 47 s in sign-off, over the 40 s
  at which it notes that its gate-level and mutant checks grow slow;
- the top's timing models carry no on-chip variation, and their setup figure on
  `scan_en` at the typical and fast corners is smaller than the layout's, which borrows
  time into the lockup latches (see the [integration notes](doc/integration.rst));
- the kit's extra DRC rules: the partition's GDS has no violation of them (272 rules,
  53 minutes); the top's merged GDS of release 1.1 has one, TM1Fil.b, two TopMetal1
  fill boxes 1.9 um apart (3.00 um required) at x 2250 um, y 40 um, where two fill tiles
  meet. Release 1.0 has the same boxes. It is listed and not fixed: the fill spaces each
  box only from its own tile's boxes, and a fix changes the TopMetal1 mask and needs
  another whole sign-off (run record r013);
- sign-off's `[frozen] layers` holds the layers that it names unchanged, so the top's
  configuration names TopVia1 to TopMetal2, which the ECO leaves alone, rather than the
  layers that it may change.

## Release 1.1

Release 1.1 adds `STATUS.DROPPED` (see the [release notes](doc/release-notes.rst)). It
is built from commit 8de1cf2 (run r013), as a metal-only ECO of release 1.0's top:

- **Verdicts:** SIGNOFF PASS at `chiton_rx` (29 checks) and `chiton_top` (31 checks) in `make signoff`
  (run r013); with sign-off's release bars (run r014, a clean clone of commit 734bab0
  with a copy of r013's build), SIGNOFF PASS at `chiton_rx` (30 checks, record 15 of 15)
  and at `chiton_top` (32 checks, frozen among them, record 16 of 16).
- **Frozen against release 1.0** (sign-off's frozen check, start `build/base-1.0/build/flow/chiton_top/final.def`):
  0 cells added, 0 removed, 0 resized, 0 moved; 16 nets rerouted (5 new and 11 whose
  pins changed, the used spare groups' tie nets among them); base layers, ports, pins,
  pin order, outline, clock tree and TopVia1 to TopMetal2 unchanged. Six spare cells
  were used (a scan flop, three NAND gates, a NOR gate and an inverter), with 1,266 um of
  new wire.
- **Masks to be made again:** Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
  Metal5 (`make mask-list` on the merged GDS of both releases). No base layer and no top
  metal differs.
- **Views:** `make handoff` writes the 1.1 views into `build/handoff/` as for release
  1.0 (table below), with `MANIFEST.txt`, which now also gives each GDS's layout hash,
  and `check_report.txt`. The manifest and read-back of r013 are in
  [runs/handoff/](runs/handoff/). The partition's views equal release 1.0's
  (`make partition-compare`).
- **To build release 1.1:** link `build/` to a large disk (about 10 GB), then run
  `make signoff` (about 105 minutes on 15 cores with `JOBS=14`). It rebuilds
  release 1.0 first, so git must hold commit 885f245, as a clone of this repository does.
- **To build release 1.0:** `make base-1.0` clones this repository into
  `build/base-1.0/src`, checks out commit 885f245 and runs its own `make handoff
  place-top` there (about 20 minutes); `make base-compare` then compares its views with
  `runs/handoff/r011-MANIFEST.txt`, each GDS by its layout hash. A clean clone of commit
  885f245 with its own `make signoff` builds and signs off release 1.0 as in run r011.

## Release 1.0

Release 1.0 is built from commit 885f245 (run r011). Sign-off's release bars, run at
both levels in a clean clone of commit d375212 with the build of r011 (run r012), gave
SIGNOFF PASS at `chiton_rx` (30 checks) and at `chiton_top` (31 checks), with every
recorded figure within 2% of `runs/signoff.csv`. The hand-off views are built by `make handoff` into `build/handoff/`
(or by `make signoff`, which builds them too):

| view | files |
|---|---|
| merged layout | `chiton_top.gds` (four partitions and ten SRAMs inside), `chiton_rx.gds` |
| abstracts | `chiton_top.lef` (six VDD and six VSS TopMetal2 supply pins), `chiton_rx.lef` |
| timing models | `chiton_top_CORNER.lib`, `chiton_rx_CORNER.lib` at slow, typ and fast |
| netlists, parasitics | `chiton_top.v`, `chiton_rx.v`, `LEVEL_CORNER.spef` |
| constraints | `constraints/LEVEL/MODE.sdc` for func, mbist, scan_shift and scan_capture |
| manifest, read-back | `MANIFEST.txt`, `check_report.txt` |

The manifest and read-back of r011 are in [runs/handoff/](runs/handoff/). Release 1.0 is
rebuilt by `make base-1.0` (see Release 1.1), or by `make signoff` in a clean clone of
commit 885f245 (about 80 minutes on 15 cores with `JOBS=14`), whose README and documents
describe it. The [integration notes](doc/integration.rst) say how to place, feed, clock
and test the block and what each view holds, and the [checklist](doc/checklist.rst) gives
every target of release 1.1 with its figure.

## Using it

Required tools: the `signoff` command, which is the project's sign-off; the synthesis,
place-and-route, simulation and equivalence tools listed in [tools/](tools/README.rst);
OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, KLayout and Verilator; and the IHP
SG13G2 PDK at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through placement with the equivalence check, the early sign-off of both levels and the floorplan check's self-test |
| `make tools-present` | fails if a tool that the flow needs is missing (the list is in [tools/](tools/README.rst)) |
| `make bench` | every testbench run in Verilator; `make sim-x` the four-state check of the control outputs |
| `make synth-rx`, `make place-rx`, `make final-rx` | the partition from synthesis to placement, or through routing and its ECO stage to GDS with its LEF and Liberty views |
| `make base-1.0`, `make base-compare` | release 1.0 rebuilt from its commit 885f245 in `build/base-1.0/` (a clone of this repository running its own `make handoff place-top`), and its views compared with `runs/handoff/r011-MANIFEST.txt`, each GDS by its layout hash |
| `make final-top` | release 1.1's top: release 1.0's routed top with the metal-only ECO (`make metal-eco-top`), then the merged GDS |
| `make check-metal-eco`, `mask-list`, `partition-compare` | the ECO against its start (no cell changed, no other net rerouted), the GDS layers that differ from release 1.0's (a base layer among them fails), and the partition's views against release 1.0's |
| `make drc-extra-rx`, `drc-extra-top` | the kit's extra DRC rules on a level's GDS, which sign-off leaves out (about an hour for the partition) |
| `make tap-currents` | the current through each supply tap, summed from the top's sign-off IR files |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF and SDC of every mode at three corners) in `build/handoff/` with `MANIFEST.txt`, read back by `make handoff-check` |
| `make check-scan-rx`, `check-scan-top`, `check-mbist-rx`, `check-mbist-top`, `flat-timing` | the project's own post-layout checks; `flat-timing CHECK_SIGNOFF_TOP=DIR CHECK_SIGNOFF_RX=DIR` takes the parasitics of those sign-off runs' folders instead of the flow's |
| `make check-floorplan-rx`, `check-floorplan-top`, `check-clocks-rx`, `check-clocks-top`, `check-spares-top`, `check-decap-top`, `check-offgrid-top` | floorplan, clock, spare-cell, decap and channel, and off-grid checks of the final layouts |
| `make check-selftest`, `check-own-selftest`, `handoff-check-selftest`, `metal-eco-selftest`, `base-compare-selftest`, `tap-currents-selftest`, `drc-extra-selftest` | each own check failing on its bad case |
| `make layout-pictures` | the pictures in `doc/images/` from the final DEFs |
| `make signoff` | release 1.0 rebuilt from its commit, the partition from the sources, the top's metal-only ECO to GDS, the hand-off views, the whole sign-off of each level (`signoff run signoff/chiton_rx.toml`, then `signoff/chiton_top.toml`) and every own check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `JOBS=N` sets sign-off's threads |

Every stage is redone only when the content of its inputs changes, so a second `make`
rebuilds nothing. A change to the top's settings leaves the partition as it is, but for its
TopMetal2 straps, which the partition's fill keeps clear of.

`build/` holds every generated file; make it a link to a large disk before the first
run.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | the place-and-route configuration and Tcl hooks of each level |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | [specification](doc/specification.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst) |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/`, `tests/` | the project's own checks and generators, and the cases they are tested on |
