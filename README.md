# Chiton-PPD

Chiton-PPD is the pulsed-RF point-in-pulse and pulse-profile detector of a vector network
analyzer's receiver ASIC, in IHP SG13G2 at 150 MHz (release 2.1, the 150 MHz grade with
its power recovered). Four identical receiver
partitions (`chiton_rx`, hardened and placed four times) each take one 16-bit IF sample
per cycle, mix it to baseband with a 32-bit NCO, filter and decimate the samples inside
the pulse window with a 27-tap halfband filter, accumulate a 256-bin pulse profile in
two SRAMs and form a point-in-pulse result once per pulse period. The top (`chiton_top`)
holds the pulse timing generator, the AXI4-Lite register file, the result merger with
two readout buffers and a 64-bit AXI4-Stream, memory BIST with a JTAG TAP, and two stages
of a passing 144-bit calibration bus.

![routed top level](doc/images/chiton_top_routed.png)
![cells of the top level](doc/images/chiton_top_cells.png)

The pictures show the routed top level of release 2.1 (run r021, drawn by
`make layout-pictures`): on the left the four partitions in the west column with the
TopMetal2 supply straps across them and the TopMetal1 bridges in the channels between
them, the top's own column on the east with its TopMetal1 straps and the supply taps at
its north and south ends, and the two readout buffers in its north-east and south-east
corners; on the right the placed cells of the top (registers blue, clock cells red,
buffers yellow, logic green, decap and fill grey, blocks outlined). The
[routed partition](doc/images/chiton_rx_routed.png) has its two SRAMs along the north edge
([its cells](doc/images/chiton_rx_cells.png), and
[its registers behind a clock gate](doc/images/chiton_rx_gated.png) in magenta, drawn by
`make power-pictures`). The static drop of the top's grid
([VDD](doc/images/chiton_top_ir_vdd.png), [VSS](doc/images/chiton_top_ir_vss.png), full
colour at 1.0%) and of the partition ([VDD](doc/images/chiton_rx_ir_vdd.png),
[VSS](doc/images/chiton_rx_ir_vss.png), full colour at 0.6%) is drawn from sign-off's IR
output of r021 by `make ir-pictures`.

## Status

**Release 2.1 is signed off at both levels with every own check passing, and draws 12.2%
less power than release 2.0 on the same basis.** One `make signoff JOBS=10
SIGNOFF_FLAGS=--record` in a clean clone of commit d6b34a3 with an empty build (run r021)
built both levels from the sources and gave SIGNOFF PASS at `chiton_rx` (29 checks) and
at `chiton_top` (31 checks), with every own check passing, in 6,363 s. Sign-off's release bars in the same clone give SIGNOFF PASS at
`chiton_rx` (30 checks, record 15 of 15) and at `chiton_top` (32 checks, record 16 of 16).
No sign-off item is pending. The [checklist](doc/checklist.rst) gives every target with its
figure, and the [release notes](doc/release-notes.rst) what changed.

The RTL of release 2.1 is frozen (see [the specification](doc/specification.rst), section
RTL freeze). Commits after d6b34a3 add records and documents, and make CI's partition
equivalence start from reset (run record r021, section CI). Runs are recorded in [runs/](runs/runs.rst) and excerpted in
[runs/signoff/](runs/signoff/). Figures below are of run r021 against release 2.0's
(r018, and r020 for power on the `u_rx3` basis).

| target | specification | 2.1 (r021) | 2.0 (r018, r020) | source |
|---|---|---|---|---|
| core clock | 150 MHz | 6.667 ns | 6.667 ns | design.json, constraints |
| power at the peak workload | at least 10% under 2.0 on the most active basis (222.49 mW) | **217.09 mW**, 180.9 mA a rail; 47.20 mW a partition (`u_rx3`; the copies 45.8 to 47.2 mW); top's own 28.31 mW | 247.21 mW, 206.0 mA (`u_rx3` basis, r020); 239.98 mW as signed off with `u_rx0` | `chiton_top` power, r020, r021 |
| timing, partition | setup at slow, hold at fast, all four modes, +0.090 ns margin | setup +0.152 ns, hold +0.125 ns; 84 of 84 slack items | +0.530 ns, +0.148 ns | `chiton_rx` |
| timing, top | as above | setup +0.241 ns (`m_axis_tready`), hold +0.106 ns; 84 of 84 | +0.090 ns, +0.127 ns | `chiton_top` |
| flat timing across the hierarchy | every mode at both corners | setup +0.152 ns, hold +0.106 ns; scan_shift +0.813 ns; no net unannotated | +0.156 ns, +0.127 ns | `make flat-timing` |
| top clock insertion | within 0.1 ns of 2.0's 2.994 ns | 3.031 ns, skew 0.265 ns; partitions' registers -0.141 to -0.030 ns from it | 2.994 ns, 0.472 ns | `make check-clocks-top` |
| port registers against the mean clock | within 300 ps | partition +0.063 ns, top +0.184 ns | -0.056 ns, -0.144 ns | `make check-clocks-rx`, `check-clocks-top` |
| static IR drop | 0.6% in a partition, 1.0% at the top (0.9% aim) | partition 0.068%, top 0.862% (VDD) and 0.858% (VSS) | 0.075%, 0.984% and 0.980% (`u_rx3` basis) | ir checks |
| supply taps | 2.0's positions; currents recorded | 2.0's; VDD 51.7% and VSS 56.5% through the south taps | the same positions; 51.7%, 56.6% | `make tap-currents` |
| outlines | 2.0's, as die-area goals | 1614.72 x 661.50 um and 2335.20 x 2782.08 um; channels 30.00 um | the same | goals, `make check-decap-top` |
| logic cells | | 14,825 a partition, 12,848 in the top, 72,148 in all | 14,130, 13,363, 69,883 | size checks |
| throughput | four 150 MS/s streams (598 input samples per us) | 599.9 | 599.9 | bench `workload` |
| DRC, LVS, antennas, density, decap | clean on the merged GDS; every gap | clean at both levels; no gap; the kit's extra rules on both GDS of r021: 272 rules, no violation | clean | drc, lvs checks, `make drc-extra-rx` |
| spare cells | about 1%, every flop within 150 um | partition 1.16%, 111.9 um; top 1.34%, 125.6 um | 1.24%, 1.28% | `make check-spares-rx`, `check-spares-top` |
| MBIST, scan | all ten SRAMs from the TAP; eight chains a level | pass on both final netlists, status 0x06 | pass | `make check-mbist-*`, `check-scan-*` |
| mutants, faults | 85% and 70%; the faults of `DROPPED` | partition 26 of 30 and 16 of 20, top 26 of 30 and 18 of 20; faults 6 of 6 | the same | mutants, faults checks |
| coverage | 90% of lines and branches | partition 98.7% and 99.1%, top 98.8% and 97.0% | 98.7/99.1, 98.7/96.9 | coverage checks |

Closed in 2.1: the power basis (the four copies measured, `u_rx3` as the activity
instance, release 2.0 run again on it: 247.21 mW, 0.984%); the breakdown before and after
by group, unit, register class and clock tree (`scripts/power_breakdown.py`); the halfband's
delay lines in two banks on alternate edges; the deskew line as a circular buffer; clock
gates in place of the hold multiplexers of seven register banks; the top's worst setup
path at its cause (+0.090 to +0.241 ns); the top's static drop under the 0.9% aim; release
2.0 rebuilt from its commit and equal to r018's views (`make release-2.0-compare`).

Open:
- the timing generator's settings and shadows (304 registers, about 1.9 mW) keep their
  hold multiplexers: gated, the tree builder delayed their branch and the top's mean clock
  insertion rose to 3.121 ns, over the 0.1 ns bound (run record r021);
- the clock trees were not made smaller (both grew with the new gates), and downsizing was
  not tried;
- after a core reset shorter than the deskew, the deskew line does not keep the samples
  taken before the reset (the [specification](doc/specification.rst), Deskew); the locked
  bench does not reach the case;
- the partition's setup margin is +0.152 ns, down from 2.0's +0.530 ns, on the
  accumulator's add; the cause was not analysed;
- the bench is locked: `PROFILE_DROPS` is not driven to saturation, the rise of `DROPPED`
  is checked only to within 8 to 16 cycles, and the twelve runs take 42 to 74 s in
  sign-off, over the 40 s at which it notes that gate-level and mutant checks grow slow;
- the mutant survivors of 2.0 remain (partition 4 of 30 and 4 of 20, top 4 of 30 and 2 of
  20); the bench is locked, so no test was added;
- the timing models carry no on-chip variation (see the [integration notes](doc/integration.rst)).

Each of these is in the [checklist](doc/checklist.rst) and the run records r020 and r021.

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
| `make units`, `units-selftest`, `unit-proofs` | the reworked deskew and halfband units against release 2.0's in a unit bench (four-state and two-state), each bench failing on a wrong input (`+inject`), and their equivalence proofs by k-induction |
| `make tools-present` | fails if a tool that the flow needs is missing (the list is in [tools/](tools/README.rst)) |
| `make bench` | every testbench run in Verilator; `make sim-x` the four-state check of the control outputs |
| `make synth-rx`, `make place-rx`, `make final-rx` | the partition from synthesis to placement, or through routing and its ECO stage to GDS with its LEF and Liberty views |
| `make release-1.1`, `make release-1.1-compare` | release 1.1 rebuilt from its commit 8de1cf2 in `build/release-1.1/` (a clone of this repository running that commit's own `make handoff`, which rebuilds release 1.0 from 885f245 first), and its views compared with `runs/handoff/r013-MANIFEST.txt`, each GDS by its layout hash where the bytes differ |
| `make release-2.0`, `make release-2.0-compare` | release 2.0 rebuilt from its commit 63fe577 in `build/release-2.0/` (a clone of this repository running that commit's own `make handoff`), and its views compared with `runs/handoff/r018-MANIFEST.txt`, each GDS by its layout hash where the bytes differ |
| `make final-top` | the top from synthesis through routing and its ECO stage to the merged GDS |
| `make drc-extra-rx`, `drc-extra-top` | the kit's extra DRC rules on a level's GDS, which sign-off leaves out (about an hour for the partition and 2.7 hours for the top on 6 threads) |
| `make tap-currents` | the current through each supply tap, summed from the top's sign-off IR files |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF and SDC of every mode at three corners) in `build/handoff/` with `MANIFEST.txt`, read back by `make handoff-check` |
| `make check-scan-rx`, `check-scan-top`, `check-mbist-rx`, `check-mbist-top`, `flat-timing` | the project's own post-layout checks; `flat-timing CHECK_SIGNOFF_TOP=DIR CHECK_SIGNOFF_RX=DIR` takes the parasitics of those sign-off runs' folders instead of the flow's |
| `make check-floorplan-rx`, `check-floorplan-top`, `check-clocks-rx`, `check-clocks-top`, `check-spares-top`, `check-decap-top`, `check-offgrid-top` | floorplan, clock, spare-cell, decap and channel, and off-grid checks of the final layouts |
| `make check-fill-rx`, `check-fill-top`, `column-wires-top` | fill-to-fill spacing of every fill layer of both finished GDS, and the top column's vertical wires at mid-height and across both readout buffers against its tracks |
| `make check-selftest`, `check-own-selftest`, `handoff-check-selftest`, `base-compare-selftest`, `tap-currents-selftest`, `drc-extra-selftest`, `fill-selftest`, `column-wires-selftest` | each own check failing on its bad case |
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
