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

The picture shows the routed top level (run r006, drawn by `scripts/layout_picture.tcl`):
the four partitions in the west column, the top's own column on the east with its
TopMetal1 straps, and the two readout buffers in its north-east and south-east corners. [The routed partition](doc/images/chiton_rx_routed.png)
has its two SRAMs along the north edge.

## Status

**Not signed off.** Both levels reach a routed database and GDS, and the partition's
whole sign-off run passes every check but the items in [signoff/pending](signoff/pending).
The RTL is frozen (see [the specification](doc/specification.rst), section RTL freeze).

| target | specification | measured | run |
|---|---|---|---|
| timing, partition | 7.5 ns; setup and hold met in every mode at slow, typical and fast | setup +0.382 ns, hold +0.074 ns; 84 of 84 slack items pass | `full_rx_1`, `full_rx_2` (r007) |
| timing, top | as above | setup -0.007 ns on 2 endpoints; hold -1.443 ns on one scan_shift path; 78 of 84 items pass | `signoff_top_1` (r006) |
| placed timing (trial netlist) | worst slack no worse than -0.375 ns | partition +0.242 ns, top +0.325 ns | r002, r003 |
| partition size | about 15,000 cells | 15,077 synthesized at HB_TAPS = 27 (14,612 logic cells) | r001, `full_rx_1` |
| top's own logic | about 14,000 cells | 14,769 synthesized | `make synth-top` |
| partition utilization | 52% at the start | about 52% at the floorplan; die 1614.72 x 665.28 um at freeze (top 2335.68 x 2797.20 um) | r002, r006 |
| throughput | at least 532 input samples per us | 533.3 | bench `workload` in `fn_rx_2` |
| port registers against the mean clock | within 300 ps | partition: 0.139 ns at most; clocks check passes at both levels | r004, `signoff_top_1` |
| static IR drop | 0.6% in a partition, 1.0% at the top | partition: ir passes (figure not kept, see r007); top: not run | `full_rx_2` |
| DRC, LVS | clean on the merged GDS | partition: DRC clean with density (extra rules left out, as at a release), LVS clean; top: not run | `rx_drc_mut`, `full_rx_2` |
| antennas | none | none at either level | `full_rx_2`, `signoff_top_1` |
| MBIST | all ten SRAMs from the TAP, on the final netlist | passes on the routed partition and on the top's placed netlist | `make check-mbist-rx`, `check-mbist-top` |
| mutants | 26 of 30 and 14 of 20 | top 28 and 17; partition 25 and 16 | `mut_top`, `fn_rx_2` |
| coverage | 90% of lines and branches | passes at both levels | `fn_rx_2`, `mut_top` |

Figures come from the commit that carries this README, and each names its run: the
`signoff` runs are recorded in [runs/](runs/runs.rst) and excerpted in
[runs/signoff/](runs/signoff/).

Closed: the specification, interface and integration notes; the reference model and
the self-checking testbench (ten runs, bit-exact, under 40 s); the RTL of both levels,
frozen; constraints in four modes; synthesis, scan, clock trees, routing and GDS of both
levels on the designed floorplan, with the partition's LEF and per-corner Liberty views;
the partition's whole sign-off except the pending items; the project's own checks (scan
shift through every chain, the memory test from the TAP, flat timing, floorplan, clock
skew, spare cells), each seen to fail on a bad case.

Open, with figures in [signoff/pending](signoff/pending):
- the partition's mutant score (25 of 30 in the draw over all modules; the survivors
  change nothing at any port) and its scan_out port buffers;
- the top's two setup endpoints (7 ps) and its scan_shift hold path (1.44 ns), both left
  for the ECO stage;
- the top's whole sign-off run (bench, gate simulation, equivalence, power, IR drop, DRC
  and LVS on the merged GDS) has not been run;
- the top's own checks on its final netlist (scan shift, memory test, flat timing) ran
  on the placed netlist only;
- the recorded figures in `runs/signoff.csv`, which need a whole run of each level;
- the partition outline is still computed from the synthesized area and must be fixed
  to the frozen figures; the ECO stage exists but its result does not yet feed the GDS.

## Using it

Required tools: the `signoff` command, which is the project's sign-off; the synthesis,
place-and-route, simulation and equivalence tools listed in [tools/](tools/README.rst);
OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, KLayout and Verilator; and the IHP
SG13G2 PDK at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through placement with the equivalence check, the early sign-off of both levels and the floorplan check's self-test |
| `make bench` | every testbench run in Verilator; `make sim-x` the four-state check of the control outputs |
| `make synth-rx`, `make place-rx`, `make final-rx` | the partition from synthesis to placement, or to GDS with its LEF and Liberty views |
| `make final-top`, `make handoff` | the top to its merged GDS, and the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/handoff/` |
| `make check-scan-rx`, `check-scan-top`, `check-mbist-top`, `flat-timing` | the project's own post-layout checks |
| `make check-floorplan-rx`, `check-clocks-top`, `check-spares-top`, `check-own-selftest`, `check-selftest` | floorplan, clock and spare-cell checks, and each check failing on its bad case |
| `make signoff` | both levels from the sources to GDS, the whole sign-off of each (`signoff run signoff/chiton_rx.toml`, then `signoff/chiton_top.toml`), and the project's own checks |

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
