# Chiton-PPD

Chiton-PPD is the pulsed-RF point-in-pulse and pulse-profile detector of a vector network
analyzer's receiver ASIC, in IHP SG13G2 at 150 MHz (release 2.2, the 150 MHz grade with
its clock network rebuilt). Four identical receiver
partitions (`chiton_rx`, hardened and placed four times) each take one 16-bit IF sample
per cycle, mix it to baseband with a 32-bit NCO, filter and decimate the samples inside
the pulse window with a 27-tap halfband filter, accumulate a 256-bin pulse profile in
two SRAMs and form a point-in-pulse result once per pulse period. The top (`chiton_top`)
holds the pulse timing generator, the AXI4-Lite register file, the result merger with
two readout buffers and a 64-bit AXI4-Stream, memory BIST with a JTAG TAP, and two stages
of a passing 144-bit calibration bus.

![routed top level](doc/images/chiton_top_routed.png)
![cells of the top level](doc/images/chiton_top_cells.png)

The pictures show the routed top level of release 2.2 (run r024, drawn by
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
output of r024 by `make ir-pictures`.

## Status

**Release 2.2 is signed off at both levels with every own check passing. Its clock
insertion inside the block is 0.95 ns shorter than release 2.1's, and it draws 6.0% less
power.** One `make signoff JOBS=10 SIGNOFF_FLAGS=--record` in a clean clone of commit
00b5672 with an empty build (run r024) built both levels from the sources and gave
SIGNOFF PASS at `chiton_rx` (29 checks) and at `chiton_top` (31 checks), with every own
check passing, in 2,769 s. Sign-off's release bars in the same clone: SIGNOFF PASS at `chiton_rx` (30 checks, record 15 of 15) and at `chiton_top` (32 checks, record 16 of 16).
No sign-off item is pending. The [checklist](doc/checklist.rst) gives every target with
its figure, and the [release notes](doc/release-notes.rst) what changed.

Run r024 follows the first sign-off of 2.2 (run r023, commit 8a5b0cd) with three changes
to the flow, none to the RTL: a clock skew mend on the extracted layout in the ECO round,
the partition's leaves aiming at 0.18 ns of slew instead of 0.15 ns, and the top's
synthesis ordered after the partition's timing view (run record r024). The RTL of
release 2.2 is frozen at commit 6e6cdfc (see [the specification](doc/specification.rst),
section RTL freeze). Commits after 00b5672 add records and documents. Runs are recorded
in [runs/](runs/runs.rst) and excerpted in [runs/signoff/](runs/signoff/). Figures below
are of run r024 against release 2.1's (r021, and r022 for its clock trees); r023's are in
its run record.

| target | specification | 2.2 (r024) | 2.1 (r021, r022) | source |
|---|---|---|---|---|
| core clock | 150 MHz | 6.667 ns | 6.667 ns | design.json, constraints |
| power at the peak workload | at most 208.4 mW (4% under 2.1), the top's own logic not rising; locked ceilings 48.1 mW a partition, 221.4 mW | **204.15 mW**, 170.1 mA a rail; 45.09 mW a partition (`u_rx3`; the copies 43.8 to 45.1 mW); top's own 23.78 mW | 217.09 mW, 180.9 mA; 47.20 mW; 28.31 mW | `chiton_top` power, r024 |
| partition clk latency, midway, slow | at most 1.3 ns | **1.177 ns** (1.236 ns late) | 1.817 ns (1.908 ns) | latency file |
| partition clk tree | at least 40% fewer cells, less wire, power at most 5.08 mW | 683 cells (-16%), 8 levels, 91.2 mm, **5.013 mW**; cells and wire **missed** (the fanout limit allows 560 cells at least) | 813, 26, 90.7 mm, 6.776 mW | `runs/clocks/`, `runs/power/` |
| top clk insertion at its registers | at most 2.4 ns | **2.053 ns**; axil_clk 2.227 ns (+0.174 ns), jtag_tck 0.435 ns | 2.998 ns extracted (3.031 ns on estimates) | `make check-clocks-top` |
| top clk tree | at least 40% fewer cells, less wire, power at most 5.03 mW | 1,104 cells (-52%), 13 levels, 254.8 mm, 4.651 mW | 2,287, 37, 273.1 mm, 6.711 mW | `runs/clocks/`, `runs/power/` |
| axil_clk and jtag_tck trees | no rise | 0.430 and 0.044 mW | 0.479 and 0.046 mW | `runs/power/` |
| skew at the registers, gated ones included | partition 0.15 ns, top 0.265 ns | partition 0.140 ns, top **0.208 ns** | 0.210 ns, 0.306 ns (extracted) | `make check-clocks-rx`, `check-clocks-top` |
| partitions' registers from the top's mean | -0.15 to 0 ns | -0.066 to -0.006 ns | -0.141 to -0.030 ns | `make check-clocks-top` |
| timing, partition | setup at slow, hold at fast, all four modes, +0.090 ns margin | setup +0.269 ns, hold +0.140 ns; 84 of 84 slack items; the accumulator's add +0.269 ns | +0.152 ns, +0.125 ns | `chiton_rx` |
| timing, top | as above | setup +0.223 ns, hold +0.119 ns; `m_axis_tready` +0.223 ns; 84 of 84 | +0.241 ns, +0.106 ns | `chiton_top` |
| flat timing across the hierarchy | every mode at both corners | setup +0.204 ns, hold +0.124 ns; scan_shift +1.586 ns; no net unannotated | +0.152 ns, +0.106 ns | `make flat-timing` |
| port registers against the mean clock | within 300 ps | partition -0.084 ns, top -0.075 ns | +0.063 ns, +0.184 ns | `make check-clocks-rx`, `check-clocks-top` |
| static IR drop | 0.6% in a partition, 1.0% at the top | partition 0.109% (VDD), 0.046% (VSS); top 0.813% and 0.809% | 0.068%, 0.862% | ir checks |
| supply taps | 2.1's positions; currents recorded | 2.1's; VDD 51.6% and VSS 56.5% through the south taps | 51.7%, 56.5% | `make tap-currents` |
| outlines | 2.1's, as die-area goals | 1614.72 x 661.50 um and 2335.20 x 2782.08 um; channels 30.00 um | the same | goals, `make check-decap-top` |
| logic cells | | 14,900 a partition, 12,134 in the top, 71,734 in all | 14,825, 12,848, 72,148 | size checks |
| throughput | four 150 MS/s streams (598 input samples per us) | 599.9 | 599.9 | bench `workload` |
| DRC, LVS, antennas, density, decap | clean on the merged GDS; every gap | clean at both levels; no gap; the kit's extra rules on both GDS of r024: 272 rules, no violation | clean; extra rules clean | drc, lvs checks, `make drc-extra-rx` |
| spare cells | about 1%, every flop within 150 um | partition 1.17%, 112.1 um; top 1.57%, 128.0 um | 1.16%, 1.34% | `make check-spares-rx`, `check-spares-top` |
| MBIST, scan | all ten SRAMs from the TAP; eight chains a level | pass on both final netlists, status 0x06 | pass | `make check-mbist-*`, `check-scan-*` |
| mutants, faults | 85% and 70%; the faults of `DROPPED` | partition 26 of 30 and 16 of 20, top 27 of 30 and 17 of 20; faults 6 of 6 | 26/30 16/20, 26/30 18/20 | mutants, faults checks |
| coverage | 90% of lines and branches | partition 98.7% and 99.1%, top 98.8% and 97.0% | the same | coverage checks |

Closed in 2.2: 2.1's trees measured before the rebuild (r022: cells by size and level,
gates and nesting, arrivals, wire by layer, power); the partition's setup loss of 2.1
traced (a buf_1 after the even memory's read register, and a read gate launched late) and
its margin back to +0.269 ns; the cause of 2.1's chain on the settings gate (the padding
that the partitions' 1.8 ns latency forced on branches near the clk pin); the derivations
of the leaf cluster, the trunk's buffer distance and the latency in the specification; the
trunk on Metal4 and Metal5 at double width and spacing; no gate clocked by another; the
timing generator's settings and shadows behind their gates (1.96 mW); the partitions'
registers inside their band; the partition's tree power (5.013 mW) and the top's register
spread (0.208 ns), met in r024 by the clock skew mend and the leaves' slew aim of 0.18 ns;
the integration notes with the new insertion of each clock; release 2.1 rebuilt from its
commit and equal to r021's views (`make release-2.1-compare`), in the working repository
(r023) and as a new user in a clean clone with an empty HOME (r024); a clean
`make final-top` now synthesizes the top against the partition's view, as `make signoff`
does.

Open:
- the partition's clk tree has 683 cells against the target of 488 (the kit's fanout
  limit of 8 on clock nets needs 560 at least) and 91.2 mm of wire against 2.1's 90.7 mm:
  the gates' subtrees overlap on Metal4 and Metal5 (run record r024, Misses and their
  causes);
- two of the top's gates lie more than 0.08 ns after its mean (the north readout
  buffer's gate +0.111 ns, the settings gate +0.083 ns, late arrivals) with no padding
  that the clock mend could take out; the spread (0.208 ns) is within its bound with them;
- downsizing at the ECO was tried on the partition and not kept (0.05 mW for 0.06 ns of
  setup margin, r023);
- after a core reset shorter than the deskew, the deskew line does not keep the samples
  taken before the reset (the [specification](doc/specification.rst), Deskew); the locked
  bench does not reach the case;
- the bench is locked: `PROFILE_DROPS` is not driven to saturation, the rise of `DROPPED`
  is checked only to within 8 to 16 cycles, and the twelve runs take 49 to 80 s in
  sign-off, over the 40 s at which it notes that gate-level and mutant checks grow slow;
- the mutant survivors remain (partition 4 of 30 and 4 of 20, top 3 of 30 and 3 of 20);
  the bench is locked, so no test was added;
- in two-state simulation a register behind a closed gate takes its asynchronous reset
  only on a reset edge, so a simulation that holds reset low from time zero leaves the
  timing generator's settings unreset until the first launch (the unit benches lower the
  reset after time zero; the locked bench passes);
- the timing models carry no on-chip variation (see the [integration notes](doc/integration.rst)).

Each of these is in the [checklist](doc/checklist.rst) and the run records r022, r023 and r024.

## Release 2.2

Release 2.2 is built from commit 00b5672 (run r024; the first sign-off of 2.2, run r023 at
commit 8a5b0cd, differs only in its layouts). It drops into an integration of 2.1 once
the chip's clock balance is updated:

- **Outlines, pins, taps, port budgets:** those of 2.1.
- **Clock insertion (slow corner):** clk reaches the top's registers 2.053 ns after the
  pin (2.1: 2.998 ns extracted), the partitions' pins at 0.810 to 0.871 ns, and the
  partitions' registers 1.177 ns behind their pins (2.1: 1.817 ns); axil_clk 2.227 ns
  (2.1: 2.967 ns), jtag_tck 0.435 ns (0.627 ns). Any delay that the chip adds to match
  2.1's balance must go ahead of the axil_clk divider, because the constraints time
  axil_clk lagging clk by 0 to 0.3 ns and never leading it (see the
  [integration notes](doc/integration.rst)).
- **Power:** 204.2 mW at the workload, 170.1 mA a rail (2.1: 217.1 mW and 180.9 mA),
  51.6% (VDD) and 56.5% (VSS) through the south taps. The top's static drop is 0.813%.
- **Function:** unchanged at the ports.
- **Views:** `make handoff` writes every view of both levels into `build/handoff/` with
  `MANIFEST.txt` and `check_report.txt`; those of r024 are in [runs/handoff/](runs/handoff/).
- **Release 2.1:** `make release-2.1` rebuilds it from commit d6b34a3 in
  `build/release-2.1/`, and `make release-2.1-compare` compares its views with r021's
  manifest (all 26 the same bytes, in the working repository in r023 and as a new user
  in a clean clone with an empty HOME in r024).
- **To build:** link `build/` to a large disk (about 10 GB), then `make signoff` (46
  minutes for r024 on 15 cores with `JOBS=10`; r023 took 97).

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
| `make units`, `units-selftest`, `unit-proofs` | the units reworked in 2.1 (deskew, halfband) and 2.2 (accumulator, boxcar, merger with its memory wrapper, timing generator) against the previous release's in a unit bench (four-state and two-state), each bench failing on a wrong input (`+inject`), and their equivalence proofs by k-induction |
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
