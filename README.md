# Chiton-PPD

Chiton-PPD is the pulsed-RF point-in-pulse and pulse-profile detector of a vector network
analyzer's receiver ASIC, in IHP SG13G2 at 150 MHz (release 2.2, the 150 MHz grade with
its clock network rebuilt and four port defects mended). Four identical receiver
partitions (`chiton_rx`, hardened and placed four times) each take one 16-bit IF sample
per cycle, mix it to baseband with a 32-bit NCO, filter and decimate the samples inside
the pulse window with a 27-tap halfband filter, accumulate a 256-bin pulse profile in
two SRAMs and form a point-in-pulse result once per pulse period. The top (`chiton_top`)
holds the pulse timing generator, the AXI4-Lite register file, the result merger with
two readout buffers and a 64-bit AXI4-Stream, memory BIST with a JTAG TAP, and two stages
of a passing 144-bit calibration bus.

![routed top level](doc/images/chiton_top_routed.png)
![cells of the top level](doc/images/chiton_top_cells.png)

The pictures show the routed top level of release 2.2 (run r027, drawn by
`make layout-pictures`): on the left the four partitions in the west column with the
TopMetal2 supply straps across them and the TopMetal1 bridges in the channels between
them, the top's own column on the east with its TopMetal1 straps and the supply taps at
its north and south ends, and the two readout buffers in its north-east and south-east
corners; on the right the placed cells of the top (registers blue, clock cells red,
buffers yellow, logic green, decap and fill grey, blocks outlined). The
[routed partition](doc/images/chiton_rx_routed.png) has its two SRAMs along the north edge
([its cells](doc/images/chiton_rx_cells.png), and
[its registers behind a clock gate](doc/images/chiton_rx_gated.png) in magenta, drawn by
`make power-pictures`). The clk trees of [the partition](doc/images/chiton_rx_clock.png)
and [the top](doc/images/chiton_top_clock.png) are drawn by `make clock-trees`: the
trunk's wires white, clock buffers yellow, gates magenta, and each register coloured by
its clock arrival from blue (earliest) to red (latest). The static drop of the top's grid
([VDD](doc/images/chiton_top_ir_vdd.png), [VSS](doc/images/chiton_top_ir_vss.png), full
colour at 1.0%) and of the partition ([VDD](doc/images/chiton_rx_ir_vdd.png),
[VSS](doc/images/chiton_rx_ir_vss.png), full colour at 0.6%) is drawn from sign-off's IR
output of r027 by `make ir-pictures`.

## Status

**Release 2.2 is signed off.** One `make signoff JOBS=10 SIGNOFF_FLAGS=--record` in a
clean clone of commit 859edc6 with an empty build (run r027) built both levels from the
sources and gave SIGNOFF PASS at `chiton_rx` (29 checks) and at `chiton_top` (31 checks)
in 4,853 s, with every own check passing. Sign-off's release bars in the same clone:
SIGNOFF PASS at `chiton_rx` (30 checks, record 15 of 15, 1,987 s) and at `chiton_top` (32 checks, record 16 of 16, 3,443 s). No sign-off item is pending. The [checklist](doc/checklist.rst) gives every
target with its figure, and the [release notes](doc/release-notes.rst) what changed.

Release 2.2 mends four defects at the ports of its first builds, each at its cause in the
RTL with a test that fails on the previous RTL: a partition's profile readout read zero
above bin 0 in the cycles before `prof_done` when runs followed back to back; after a
stall a waiting result went out behind the next profile instead of at the packet
boundary; the deskew line lost its order after a core reset shorter than the deskew; and
`MBIST_STATUS` could read done without passed for one jtag_tck cycle. The RTL of release
2.2 is frozen at commit fdb8269 (see [the specification](doc/specification.rst), section
RTL freeze). The flow's clock skew mend takes gates with no padding of their own and a
buffer out of a late partition's clk pin, the ECO round repairs setup to 0.2 ns at both
levels, and after detailed placement each level gives any flop beyond the spare groups'
reach a group of its own (run records r025 and r027). Commits after 859edc6 add records
and documents. Runs are recorded in [runs/](runs/runs.rst) and excerpted in
[runs/signoff/](runs/signoff/). Figures below are of run r027 against release 2.1's (r021,
and r022 for its clock trees); those of the earlier builds of 2.2 are in their run records.

| target | specification | 2.2 (r027) | 2.1 (r021, r022) | source |
|---|---|---|---|---|
| core clock | 150 MHz | 6.667 ns | 6.667 ns | design.json, constraints |
| power at the peak workload | at most 208.4 mW (4% under 2.1), the top's own logic not rising; locked ceilings 48.1 mW a partition, 221.4 mW | **202.38 mW**, 168.6 mA a rail; 44.88 mW a partition (`u_rx3`); top's own 22.85 mW | 217.09 mW, 180.9 mA; 47.20 mW; 28.31 mW | `chiton_top` power, r027 |
| partition clk latency, midway, slow | at most 1.3 ns | **1.031 ns** (1.082 ns late) | 1.817 ns (1.908 ns) | latency file |
| partition clk tree | at least 40% fewer cells, less wire, power at most 5.08 mW | 623 cells (-23%), 7 levels, **89.6 mm**, **4.873 mW**; cells **missed** (the fanout limit allows 560 cells at least) | 813, 26, 90.7 mm, 6.776 mW | `runs/clocks/`, `runs/power/` |
| top clk insertion at its registers | at most 2.4 ns | **2.058 ns**; axil_clk 2.167 ns (+0.108 ns), jtag_tck 0.473 ns | 2.998 ns extracted (3.031 ns on estimates) | `make check-clocks-top` |
| top clk tree | at least 40% fewer cells, less wire, power at most 5.03 mW | 986 cells (-57%), 11 levels, 261.0 mm, 4.071 mW | 2,287, 37, 273.1 mm, 6.711 mW | `runs/clocks/`, `runs/power/` |
| axil_clk and jtag_tck trees | no rise | 0.355 mW; jtag_tck 0.038 mW | 0.479 and 0.046 mW | `runs/power/` |
| skew at the registers, gated ones included | partition 0.15 ns, top 0.265 ns | partition **0.149 ns**, top **0.247 ns** | 0.210 ns, 0.306 ns (extracted) | `make check-clocks-rx`, `check-clocks-top` |
| partitions' registers from the top's mean | -0.15 to 0 ns | -0.132 to -0.020 ns | -0.141 to -0.030 ns | `make check-clocks-top` |
| timing, partition | setup at slow, hold at fast, all four modes, +0.090 ns margin | setup +0.220 ns, hold +0.137 ns; 84 of 84 slack items | +0.152 ns, +0.125 ns | `chiton_rx` |
| timing, top | as above | setup +0.362 ns (`u_buf1`'s read data), hold +0.129 ns; 84 of 84 | +0.241 ns, +0.106 ns | `chiton_top` |
| flat timing across the hierarchy | every mode at both corners | setup +0.220 ns, hold +0.129 ns; scan_shift +1.683 ns; no net unannotated | +0.152 ns, +0.106 ns | `make flat-timing` |
| port registers against the mean clock | within 300 ps | partition +0.090 ns, top -0.132 ns | +0.063 ns, +0.184 ns | `make check-clocks-rx`, `check-clocks-top` |
| static IR drop | 0.6% in a partition, 1.0% at the top | partition 0.075% (VDD), 0.052% (VSS); top 0.808% and 0.805% | 0.068%, 0.862% | ir checks |
| supply taps | 2.1's positions; currents recorded | 2.1's; VDD 51.2% and VSS 56.0% through the south taps | 51.7%, 56.5% | `make tap-currents` |
| outlines | 2.1's, as die-area goals | 1614.72 x 661.50 um and 2335.20 x 2782.08 um; channels 30.00 um | the same | goals, `make check-decap-top` |
| logic cells | | 14,575 a partition, 12,198 in the top, 70,498 in all | 14,825, 12,848, 72,148 | size checks |
| throughput | four 150 MS/s streams (598 input samples per us) | 599.9 | 599.9 | bench `workload` |
| DRC, LVS, antennas, density, decap | clean on the merged GDS; every gap | clean at both levels; no gap; the kit's extra rules on r027's top GDS: 272 rules, no violation (on the partition's GDS, r025's bytes: 272 rules, no violation) | clean; extra rules clean | drc, lvs checks, `make drc-extra-rx` |
| spare cells | about 1%, every flop within 150 um | partition 1.19%, 111.1 um; top 1.65%, 126.7 um | 1.16%, 1.34% | `make check-spares-rx`, `check-spares-top` |
| MBIST, scan | all ten SRAMs from the TAP; eight chains a level | pass on both final netlists, status 0x06 | pass | `make check-mbist-*`, `check-scan-*` |
| mutants, faults | 85% and 70%; the faults of `DROPPED` | partition 26 of 30 and 16 of 20, top 27 of 30 and 17 of 20; faults 6 of 6 | 26/30 16/20, 26/30 18/20 | mutants, faults checks |
| coverage | 90% of lines and branches | partition 98.5% and 98.9%, top 98.6% and 96.6% | 98.7/99.1%, 98.8/97.0% | coverage checks |

Closed in 2.2: 2.1's trees measured before the rebuild (r022); the trunk on Metal4 and
Metal5 at double width and spacing; no gate clocked by another; the timing generator's
settings and shadows behind their gates; the partition's tree power and wire, the top's
register spread, the partitions' band and both setup margins, each met on r027's layouts
with the mend and ECO settings above; spare groups within 150 um of every flop at both
levels, and the jtag_tck tree under 2.1's power; the integration notes with the new
insertion of each clock; release 2.1 rebuilt from its commit and equal to r021's views (r023, and as a
new user in r024). The four port defects are mended (release notes, Fixed), and the
interface and specification now state the stall's kept results, readout before the first
`prof_done`, the AXI reset's edges, the packet that a drop marks, `MBIST_STATUS` after a
test and its timing, `CTRL.RUN` near a run boundary, the run that takes an `RX_*` write
with external triggers, byte strobes in the write rules, `TRIG_IGNORED` with the internal
timer, the stream at a core reset, marks across a core reset, and `jtag_tdo` outside the
shift states.

Open:
- the partition's clk tree has 623 cells against the target of 488 (the kit's fanout
  limit of 8 on clock nets needs 560 at least);
- the bench is locked: `PROFILE_DROPS` is not driven to saturation, the rise of `DROPPED`
  is checked only to within 8 to 16 cycles, and the runs take 51 s (partition) and 74 s
  (top) in sign-off, over the 40 s at which it notes that gate-level and mutant checks
  grow slow;
- the mutant survivors remain (partition 4 of 30 and 4 of 20, top 3 of 30 and 3 of 20),
  among them the partition's bin count left without reset, whose effect lies only in
  readout before the first `prof_done`, which has no defined value; the bench is locked,
  so no test was added;
- in two-state simulation a register behind a closed gate takes its asynchronous reset
  only on a reset edge, so a simulation that holds reset low from time zero leaves the
  timing generator's settings unreset until the first launch (the unit benches lower the
  reset after time zero; the locked bench passes);
- the timing models carry no on-chip variation (see the [integration notes](doc/integration.rst)).

Each of these is in the [checklist](doc/checklist.rst) and the run records r025 and r027.

## Release 2.2

Release 2.2 is built from commit 859edc6 (run r027); its earlier builds, r023 (commit
8a5b0cd) and r024 (commit 00b5672), carry the four port defects, and r025 (commit
1cd1b72) misses the spare-cell target at the top; all three are superseded. It
drops into an integration of 2.1 once the chip's clock balance is updated:

- **Outlines, pins, taps, port budgets:** those of 2.1.
- **Clock insertion (slow corner):** clk reaches the top's registers 2.058 ns after the
  pin (2.1: 2.998 ns extracted), the partitions' pins at 0.896 to 1.008 ns, and the
  partitions' registers 1.031 ns behind their pins (2.1: 1.817 ns); axil_clk 2.167 ns
  (2.1: 2.967 ns), jtag_tck 0.473 ns (0.627 ns). Any delay that the chip adds to match
  2.1's balance must go ahead of the axil_clk divider, because the constraints time
  axil_clk lagging clk by 0 to 0.3 ns and never leading it (see the
  [integration notes](doc/integration.rst)).
- **Power:** 202.4 mW at the workload, 168.6 mA a rail (2.1: 217.1 mW and 180.9 mA),
  51.2% (VDD) and 56.0% (VSS) through the south taps. The top's static drop is 0.808%.
- **Function:** the ports and registers of 2.1. The order of events changes where the
  four defects were mended (release notes, Fixed): a stall keeps 32 results, a result
  reaches the stream two edges after its `pip_valid`, and `MBIST_STATUS` reads done only
  with the other bits final.
- **Views:** `make handoff` writes every view of both levels into `build/handoff/` with
  `MANIFEST.txt` and `check_report.txt`; those of r027 are in [runs/handoff/](runs/handoff/).
- **Release 2.1:** `make release-2.1` rebuilds it from commit d6b34a3 in
  `build/release-2.1/`, and `make release-2.1-compare` compares its views with r021's
  manifest (all 26 the same bytes, in r023 and as a new user in r024).
- **To build:** link `build/` to a large disk (about 10 GB), then `make signoff` (81
  minutes for r027 on 15 cores with `JOBS=10`, beside the kit's extra DRC rules).

## Release 2.1

Release 2.1 is built from commit d6b34a3 (run r021). It drops into an integration of 2.0:

- **Outlines, pins, taps, clocks, port budgets:** those of 2.0. Inside, clk reaches the
  top's registers 3.031 ns after the pin at the slow corner (2.994 ns in 2.0), and the
  partitions' registers arrive with them (their measured latency is 1.908 ns late,
  1.817 ns midway).
- **Power:** 217.1 mW at the workload, 180.9 mA a rail (2.0: 247.2 mW and 206.0 mA on the
  same basis), 51.7% (VDD) and 56.5% (VSS) through the south taps; each tap's current is in
  the [integration notes](doc/integration.rst). The top's static drop is 0.862%.
- **Function:** unchanged at the ports; the deskew line after a short core reset is the
  one difference inside (see Open).
- **Views:** `make handoff` writes every view of both levels into `build/handoff/` with
  `MANIFEST.txt` and `check_report.txt`; those of r021 are in [runs/handoff/](runs/handoff/).
- **Release 2.0:** `make release-2.0` rebuilds it from commit 63fe577 in
  `build/release-2.0/`, and `make release-2.0-compare` compares its views with r018's
  manifest (all 26 the same bytes in r021, in the working repository and again in a clean
  clone).
- **To build:** link `build/` to a large disk (about 10 GB), then `make signoff` (about
  105 minutes on 15 cores with `JOBS=10`).

## Release 2.0

Release 2.0 is built from commit 63fe577 (run r018; r016 built it first from aa23a76, with
the two clock misses above). For the integrator:

- **Clocks:** `clk` 6.667 ns (150 MHz) in func, mbist and scan_capture, `axil_clk`
  13.334 ns (clk divided by two), `jtag_tck` 50 ns, every clock 40 ns in scan shift. Port
  budgets, uncertainty, corners and modes are those of 1.1. Inside, the top's registers
  see clk about 3.0 ns after the pin at the slow corner, and the partitions' registers
  arrive with them (their measured mean latency is 1.767 ns late, 1.683 ns midway).
- **Outlines:** the top is 2335.20 x 2782.08 um (15.12 um lower than 1.1), the partition
  1614.72 x 661.50 um. Pins stand on the same edges and layers as in 1.1.
- **Taps:** three VDD and three VSS TopMetal2 taps at each of the north and south edges, at
  x 1692.16, 1932.16 and 2124.16 um (VDD) and 1716.16, 1956.16 and 2148.16 um (VSS), as in
  1.1; the north taps follow the die's north edge.
- **Power:** 240.0 mW at the workload, 200 mA a rail, 51.7% (VDD) and 56.6% (VSS) through
  the south taps; each tap's current is in the [integration notes](doc/integration.rst).
- **Function:** unchanged. The partitions take the core reset one clk edge after the
  top's own logic.
- **Views:** `make handoff` writes every view of both levels into `build/handoff/` (table
  under Release 1.0) with `MANIFEST.txt` and `check_report.txt`; those of r018 are in
  [runs/handoff/](runs/handoff/). The partition's views are byte-identical to r016's; the
  top's GDS, netlist, timing models and parasitics differ from r016's by its clock tree,
  and its pins and taps stand where they stood.
- **To build:** link `build/` to a large disk (about 10 GB), then `make signoff` (about
  95 to 115 minutes on 15 cores with `JOBS=10`).

## Release 1.1

Release 1.1 adds `STATUS.DROPPED` as a metal-only ECO of release 1.0's top. It is built
from commit 8de1cf2 (runs r013 and r014), whose README and documents describe it.
`make release-1.1` clones this repository into `build/release-1.1/src`, checks out that
commit and runs its own `make handoff` there, which rebuilds release 1.0 from 885f245
first; `make release-1.1-compare` compares the views with `runs/handoff/r013-MANIFEST.txt`.
Run r015 did both in a clean clone, as a new user would, in 43 minutes: all 26 views are
byte for byte those of r013.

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
rebuilt by `make signoff` in a clean clone of commit 885f245 (about 80 minutes on 15 cores
with `JOBS=14`), whose README and documents describe it, and within `make release-1.1`.
The [integration notes](doc/integration.rst) say how to place, feed, clock and test the
block and what each view holds.

## Using it

Required tools: the `signoff` command, which is the project's sign-off; the synthesis,
place-and-route, simulation and equivalence tools listed in [tools/](tools/README.rst);
OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, KLayout and Verilator; and the IHP
SG13G2 PDK at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off's lock, design, bench, coverage and mutant checks at both levels, the unit benches with their self-test and proofs, the partition's flow through placement with the equivalence check, the early sign-off of both levels and the floorplan check's self-test |
| `make units`, `units-selftest`, `unit-proofs` | the unit benches (four-state and two-state) of the units reworked in 2.1 and 2.2: accumulator, boxcar, deskew, halfband, merger with its memory wrapper, timing generator, and the TAP with the memory-test controller; each compares with the previous release's unit or checks the stated rules at the unit's ports, and fails on a wrong input (`+inject`); the proofs by k-induction of what each unit keeps from the previous release |
| `make tools-present` | fails if a tool that the flow needs is missing (the list is in [tools/](tools/README.rst)) |
| `make bench` | every testbench run in Verilator; `make sim-x` the four-state check of the control outputs |
| `make synth-rx`, `make place-rx`, `make final-rx` | the partition from synthesis to placement, or through routing and its ECO stage to GDS with its LEF and Liberty views |
| `make release-1.1`, `make release-1.1-compare` | release 1.1 rebuilt from its commit 8de1cf2 in `build/release-1.1/` (a clone of this repository running that commit's own `make handoff`, which rebuilds release 1.0 from 885f245 first), and its views compared with `runs/handoff/r013-MANIFEST.txt`, each GDS by its layout hash where the bytes differ |
| `make release-2.1`, `make release-2.1-compare` | release 2.1 rebuilt from its commit d6b34a3 in `build/release-2.1/` (a clone of this repository running that commit's own `make handoff`), and its views compared with `runs/handoff/r021-MANIFEST.txt`, each GDS by its layout hash where the bytes differ |
| `make release-2.0`, `make release-2.0-compare` | release 2.0 rebuilt from its commit 63fe577 in `build/release-2.0/` (a clone of this repository running that commit's own `make handoff`), and its views compared with `runs/handoff/r018-MANIFEST.txt`, each GDS by its layout hash where the bytes differ |
| `make final-top` | the top from synthesis through routing and its ECO stage to the merged GDS |
| `make drc-extra-rx`, `drc-extra-top` | the kit's extra DRC rules on a level's GDS, which sign-off leaves out (about an hour for the partition and 2.7 hours for the top on 6 threads) |
| `make tap-currents` | the current through each supply tap, summed from the top's sign-off IR files |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF and SDC of every mode at three corners) in `build/handoff/` with `MANIFEST.txt`, read back by `make handoff-check` |
| `make check-scan-rx`, `check-scan-top`, `check-mbist-rx`, `check-mbist-top`, `flat-timing` | the project's own post-layout checks; `flat-timing CHECK_SIGNOFF_TOP=DIR CHECK_SIGNOFF_RX=DIR` takes the parasitics of those sign-off runs' folders instead of the flow's |
| `make check-floorplan-rx`, `check-floorplan-top`, `check-clocks-rx`, `check-clocks-top`, `check-spares-top`, `check-decap-top`, `check-offgrid-top` | floorplan, clock, spare-cell, decap and channel, and off-grid checks of the final layouts |
| `make check-fill-rx`, `check-fill-top`, `column-wires-top` | fill-to-fill spacing of every fill layer of both finished GDS, and the top column's vertical wires at mid-height and across both readout buffers against its tracks |
| `make check-selftest`, `check-own-selftest`, `handoff-check-selftest`, `base-compare-selftest`, `tap-currents-selftest`, `drc-extra-selftest`, `fill-selftest`, `column-wires-selftest` | each own check failing on its bad case |
| `make clock-trees` | each level's clk tree report (cells by size and level, gates, arrivals by gate) on the routed slow extraction in `build/flow/LEVEL/reports/clock_tree.txt`, and its picture in `doc/images/` |
| `make layout-pictures`, `make ir-pictures`, `make power-pictures` | the pictures in `doc/images/` from the final DEFs, the static drop of each level from sign-off's IR output, and the partition with its registers behind a clock gate marked, from sign-off's power run (`IR_SIGNOFF=DIR` names the runs' folder) |
| `make signoff` | both levels from the sources to GDS, the hand-off views, the whole sign-off of each level (`signoff run signoff/chiton_rx.toml`, then `signoff/chiton_top.toml`) and every own check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `JOBS=N` sets sign-off's threads |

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
