# Chiton-PPD

Chiton-PPD is the pulsed-RF point-in-pulse and pulse-profile detector of a vector network
analyzer's receiver ASIC, in IHP SG13G2 at 150 MHz (release 2.0). Four identical receiver
partitions (`chiton_rx`, hardened and placed four times) each take one 16-bit IF sample
per cycle, mix it to baseband with a 32-bit NCO, filter and decimate the samples inside
the pulse window with a 27-tap halfband filter, accumulate a 256-bin pulse profile in
two SRAMs and form a point-in-pulse result once per pulse period. The top (`chiton_top`)
holds the pulse timing generator, the AXI4-Lite register file, the result merger with
two readout buffers and a 64-bit AXI4-Stream, memory BIST with a JTAG TAP, and two stages
of a passing 144-bit calibration bus.

![routed top level](doc/images/chiton_top_routed.png)
![cells of the top level](doc/images/chiton_top_cells.png)

The pictures show the routed top level of release 2.0 (run r018, drawn by
`make layout-pictures`): on the left the four partitions in the west column with the
TopMetal2 supply straps across them and the TopMetal1 bridges in the channels between
them, the top's own column on the east with its TopMetal1 straps and the supply taps at
its north and south ends, and the two readout buffers in its north-east and south-east
corners; on the right the placed cells of the top (registers blue, clock cells red,
buffers yellow, logic green, decap and fill grey, blocks outlined). The
[routed partition](doc/images/chiton_rx_routed.png) has its two SRAMs along the north edge
([its cells](doc/images/chiton_rx_cells.png)). The static drop of the top's grid
([VDD](doc/images/chiton_top_ir_vdd.png), [VSS](doc/images/chiton_top_ir_vss.png), full
colour at 1.0%) and of the partition ([VDD](doc/images/chiton_rx_ir_vdd.png),
[VSS](doc/images/chiton_rx_ir_vss.png), full colour at 0.6%) is drawn from sign-off's IR
output of r018 by `make ir-pictures`.

## Status

**Release 2.0, the 150 MHz grade, is signed off at both levels with every own check
passing; two margin aims are missed (below).** One `make signoff JOBS=10
SIGNOFF_FLAGS=--record` in a clean clone of commit 63fe577 with an empty build (run r018)
built both levels from the sources and gave SIGNOFF PASS at `chiton_rx` (29 checks) and
at `chiton_top` (31 checks), with every own check passing, in 5,525 s. Sign-off's release
bars (run r019) give SIGNOFF PASS at `chiton_rx` (30 checks, record 15 of 15) and at
`chiton_top` (32 checks, record 16 of 16). No sign-off item is pending. The
[checklist](doc/checklist.rst) gives every target with its figure, and the
[release notes](doc/release-notes.rst) what changed.

The RTL of release 2.0 is frozen (see [the specification](doc/specification.rst), section
RTL freeze). Runs are recorded in [runs/](runs/runs.rst) and excerpted in
[runs/signoff/](runs/signoff/). Figures below are of run r018 against release 1.1's
(r013); r016 was release 2.0's first sign-off, before the top's clocks were mended.

| target | specification | 2.0 (r018) | 1.1 (r013) | source |
|---|---|---|---|---|
| core clock | 150 MHz | 6.667 ns | 7.5 ns | design.json, constraints |
| timing, partition | setup at slow, hold at fast, all four modes | setup +0.530 ns, hold +0.148 ns; 84 of 84 slack items | +0.162 ns, +0.105 ns | `chiton_rx` |
| timing, top | as above | setup +0.090 ns (**under 1.1's**, below), hold +0.127 ns; 84 of 84 | +0.115 ns, +0.090 ns | `chiton_top` |
| flat timing across the hierarchy | every mode at both corners | setup +0.156 ns, hold +0.127 ns (r016: -0.166 ns); no net unannotated | +0.115 ns, +0.090 ns | `make flat-timing` |
| other clocks | AXI4-Lite 75 MHz, JTAG 20 MHz, scan shift 25 MHz | met; clocks 44 of 44, crossings 10 of 10 | met | `chiton_top` |
| port registers against the mean clock | within 300 ps | partition -0.056 ns, top -0.144 ns (`u_rx0`; r016: +0.381 ns on `adc_trigger`) | +0.044 ns, -0.080 ns | `make check-clocks-rx`, `check-clocks-top` |
| logic cells | about 15,000 a partition, 14,000 in the top, 74,000 in all | 14,130, 13,363, 69,883 | 14,612, 13,826, 72,274 | size checks |
| partition outline | 52% at the start, at most 1,160,000 um2 | 1614.72 x 661.50 um, 0.519 at the floorplan | 1614.72 x 665.28 um | goals, `make check-floorplan-rx` |
| top outline, channels | at most 7,055,000 um2; channels at most 30 um | 2335.20 x 2782.08 um (6,496,714 um2); 30.00 um | 2335.20 x 2797.20 um | goals, `make check-decap-top` |
| throughput | four 150 MS/s streams (598 input samples per us) | 599.9 | 533.3 | bench `workload` |
| routed wire, top column's vertical wires | | 909,906 um and 3,196,169 um; 45.5% of the column's tracks at mid-height | 950,796 um and 3,091,408 um | routing, `make column-wires-top` |
| static IR drop | 0.6% in a partition, 1.0% at the top | partition 0.072%, top 0.954% (VDD) and 0.950% (VSS) | 0.064%, 0.853% and 0.797% | ir checks |
| power at the peak workload | | 240.0 mW at typical (52.3 mW a partition), 200 mA a rail; VDD 51.7% and VSS 56.6% through the south taps | 215.2 mW, 179 mA | `chiton_top` power, `make tap-currents` |
| clock trees | | partition 1.835 ns, skew 0.133 ns; top clk 2.994 ns, skew 0.472 ns; the partitions' registers -0.144 to -0.035 ns from the top's | top 3.136 ns, 0.345 ns | `make check-clocks-rx`, `check-clocks-top` |
| DRC, LVS | clean on the merged GDS | clean at both levels; fill spacing across tile edges kept (`make check-fill-rx`, `check-fill-top`); the kit's extra rules on r016's GDS: no violation at either level (272 rules; TM1Fil.b of 1.1 is gone); on r018's top GDS: no violation (run r019) | clean; extra rules: TM1Fil.b once at the top | drc, lvs checks |
| antennas, density, decap | none; every layer; every gap | none; met; no gap | the same | antenna, drc, decap checks |
| spare cells | about 1%, every flop within 150 um | partition 1.24%, 112.2 um; top 1.28%, 125.7 um | 1.24%, 1.39% | `make check-spares-rx`, `check-spares-top` |
| MBIST | all ten SRAMs from the TAP, on the final netlist | passes, status 0x06 | passes | `make check-mbist-rx`, `check-mbist-top` |
| scan | eight chains a level | shift and capture pass on both final netlists | pass | `make check-scan-rx`, `check-scan-top` |
| mutants, faults | 85% and 70%; the faults of `DROPPED` caught | partition 26 of 30 and 16 of 20, top 26 of 30 and 18 of 20; faults 6 of 6 | 26/30 16/20, 28/30 17/20 | mutants, faults checks |
| coverage | 90% of lines and branches | partition 98.7% and 99.1%, top 98.7% and 96.9% | the same | coverage checks |

Closed: the clocks of the grade in one place per level; synthesis at 6.667 ns; the RTL
changes that the paths asked for (a reset stage for each partition with the `test_mode`
bypass after it, and the SRAM read registers loading `A_DOUT` straight behind a clock
gate); the outlines set again from the 2.0 netlist; both levels laid out, signed off and
handed off from the sources alone; the fill's spacing across tile edges; the faults of
`DROPPED`; release 1.1 rebuilt from its commit and equal to r013's views (run r015).

Closed in r018: the top's `adc_trigger` port register (+0.381 ns in r016) now lies
-0.062 ns from clk's mean on an earlier net of the tree, and flat timing passes: the top's
tree balanced the partitions against a latency misread from their timing view, and now
reads their registers' latency measured on the routed partition (run record r018).

Open:
- the top's worst setup slack (+0.090 ns, `m_axis_tready` to `u_merge.queue_read[2]`)
  is 25 ps under release 1.1's +0.115 ns: sign-off counts the 4.1 ns input budget from a
  reference register clocked 0.338 ns after the capturing flop, which leaves 1.65 ns
  inside, 0.36 ns of it in hold delay cells. Capture bands, a slew bound and a setup margin
  in the ECO round were tried; clocking the flop later was not;
- the top's static drop (0.954%) is within the 1.0% bar but above the plan's 0.9% aim: taps
  on the three straps nearest the partitions gave 1.059%, so the taps keep 1.1's spread,
  and a wider column was not tried;
- the bench is locked: `PROFILE_DROPS` is not driven to saturation, the rise of `DROPPED`
  is checked only to within 8 to 16 cycles, and the twelve runs take about 56 s in
  sign-off, over the 40 s at which it notes that gate-level and mutant checks grow slow;
- the mutant draws of 2.0 leave survivors (partition 4 of 30 and 4 of 20, top 4 of 30
  and 2 of 20), listed in run record r016; the bench is locked, so no test was added;
- the timing models carry no on-chip variation (see the [integration notes](doc/integration.rst)).

Each of these is in the [checklist](doc/checklist.rst) and the run records r016 to r019.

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
| `make ci` | the test command of CI: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through placement with the equivalence check, the early sign-off of both levels and the floorplan check's self-test |
| `make tools-present` | fails if a tool that the flow needs is missing (the list is in [tools/](tools/README.rst)) |
| `make bench` | every testbench run in Verilator; `make sim-x` the four-state check of the control outputs |
| `make synth-rx`, `make place-rx`, `make final-rx` | the partition from synthesis to placement, or through routing and its ECO stage to GDS with its LEF and Liberty views |
| `make release-1.1`, `make release-1.1-compare` | release 1.1 rebuilt from its commit 8de1cf2 in `build/release-1.1/` (a clone of this repository running that commit's own `make handoff`, which rebuilds release 1.0 from 885f245 first), and its views compared with `runs/handoff/r013-MANIFEST.txt`, each GDS by its layout hash where the bytes differ |
| `make final-top` | the top from synthesis through routing and its ECO stage to the merged GDS |
| `make drc-extra-rx`, `drc-extra-top` | the kit's extra DRC rules on a level's GDS, which sign-off leaves out (about an hour for the partition and 2.7 hours for the top on 6 threads) |
| `make tap-currents` | the current through each supply tap, summed from the top's sign-off IR files |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF and SDC of every mode at three corners) in `build/handoff/` with `MANIFEST.txt`, read back by `make handoff-check` |
| `make check-scan-rx`, `check-scan-top`, `check-mbist-rx`, `check-mbist-top`, `flat-timing` | the project's own post-layout checks; `flat-timing CHECK_SIGNOFF_TOP=DIR CHECK_SIGNOFF_RX=DIR` takes the parasitics of those sign-off runs' folders instead of the flow's |
| `make check-floorplan-rx`, `check-floorplan-top`, `check-clocks-rx`, `check-clocks-top`, `check-spares-top`, `check-decap-top`, `check-offgrid-top` | floorplan, clock, spare-cell, decap and channel, and off-grid checks of the final layouts |
| `make check-fill-rx`, `check-fill-top`, `column-wires-top` | fill-to-fill spacing of every fill layer of both finished GDS, and the top column's vertical wires at mid-height and across both readout buffers against its tracks |
| `make check-selftest`, `check-own-selftest`, `handoff-check-selftest`, `base-compare-selftest`, `tap-currents-selftest`, `drc-extra-selftest`, `fill-selftest`, `column-wires-selftest` | each own check failing on its bad case |
| `make layout-pictures`, `make ir-pictures` | the pictures in `doc/images/` from the final DEFs, and the static drop of each level from sign-off's IR output (`IR_SIGNOFF=DIR` names the runs' folder) |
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
