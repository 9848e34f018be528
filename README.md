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

The picture shows the routed top level (run r009, drawn by `make layout-pictures`):
the four partitions in the west column, the top's own column on the east with its
TopMetal1 straps, and the two readout buffers in its north-east and south-east corners. [The routed partition](doc/images/chiton_rx_routed.png)
has its two SRAMs along the north edge.

## Status

**Not signed off.** Both levels reach GDS and a whole sign-off run. The partition's
verdict is SIGNOFF OPEN (run `rx_full_3`): every check passes but mutants, which stand in
[signoff/pending](signoff/pending). The top's verdict is SIGNOFF FAIL (run
`top_full_3`): 27 checks pass; drc fails only on the kit SRAM's own off-grid pin shapes
inside the partitions, which the command checks there though it takes the same SRAM as a
black box at the top (a `tool:` row, with the project's `make check-offgrid-top` standing
in); lvs and levels could not find the partition's own run. With the configuration
naming that run's report, a run of those two checks (`top_lvs`) passed LVS, 11 of 11
items, and left levels open because the partition's run is OPEN on its mutants. The drc
item stands in signoff/pending; drc was not run again after the report was named, so
whether it would now take the partition, SRAMs included, from its own run is not known.
Levels follows the partition's pending row.

The RTL is frozen (see [the specification](doc/specification.rst), section RTL freeze).
Figures below come from the layouts that this commit's flow builds; each names its run.
Runs are recorded in [runs/](runs/runs.rst) and excerpted in [runs/signoff/](runs/signoff/).

| target | specification | measured | run |
|---|---|---|---|
| timing, partition | 7.5 ns; setup and hold met in every mode at slow, typical and fast | setup +0.383 ns, hold +0.068 ns; 84 of 84 slack items pass | `rx_full_3` (r009) |
| timing, top | as above | setup +0.123 ns, hold +0.102 ns; 84 of 84 slack items and 37 of 37 electrical items pass | `top_full_3` (r009) |
| flat timing across the hierarchy | every mode at both corners | worst setup +0.123 ns (func, slow), worst hold +0.068 ns (func, fast); sign-off's parasitics, no net unannotated | `make flat-timing` on `top_full_3`, `rx_full_3` |
| partition size | about 15,000 cells | 15,090 synthesized at HB_TAPS = 27 (14,616 without buffers) | r008 |
| top's own logic | about 14,000 cells | 14,728 synthesized (13,788 without buffers) | r009 |
| partition utilization | 52% at the start | 0.520 at the floorplan in the frozen 1614.72 x 665.28 um die; 55% after routing | r008, `make check-floorplan-rx` |
| top outline | | die 2335.20 x 2797.20 um, core 2310.24 x 2751.84 um with a 649.92 um column at 36% | r009 |
| throughput | at least 532 input samples per us | 533.3 | bench `workload` in `rx_full_3` |
| port registers against the mean clock | within 300 ps | top: 0.183 ns at most, partitions' registers -0.011 to +0.103 ns (pass); partition: 6 registers at +0.310 to +0.311 ns (miss, see below); sign-off's clocks check passes at both levels | `make check-clocks-top`, `check-clocks-rx`; `top_full_3`, `rx_full_3` |
| static IR drop | 0.6% in a partition, 1.0% at the top | partition 0.064%, top 0.226%, the top fed at its six VDD and six VSS taps | `rx_full_3`, `top_full_3` |
| DRC, LVS | clean on the merged GDS | partition: DRC clean with density (extra rules left out, as at a release), LVS clean; top: DRC: every rule but metal1_pin_Offgrid, whose 8,192 markers are the kit SRAM's own pin shapes inside the partitions (pending, `tool:`); LVS: 11 of 11 items pass (the partition's inside from its own run) | `rx_full_3`, `top_full_3`, `top_lvs` |
| antennas | none | none at either level | `rx_full_3`, `top_full_3` |
| decap, channels | decap in every gap it fits; channels at most 30 um | partition: no gap left; top: one 1.92 um gap left with fill (miss), channels 30.00 um | `make check-decap-rx`, `check-decap-top` |
| spare cells | about 1%, every flop within 150 um | partition 1.24%, 112.2 um; top 1.41%, 130.6 um | `make check-spares-rx`, `check-spares-top` |
| MBIST | all ten SRAMs from the TAP, on the final netlist | passes on both final netlists | `make check-mbist-rx`, `check-mbist-top` |
| scan | eight chains a level, shift and capture on the flat final netlist | passes (2,534 to 2,542 flops a chain at the top) | `make check-scan-rx`, `check-scan-top` |
| mutants | 26 of 30 and 14 of 20 | partition 25 of 30 (miss) and 16 of 20; top 28 of 30 and 17 of 20 (pass) | `rx_full_3`, `top_full_3` |
| coverage | 90% of lines and branches | partition 98.7% and 99.1%, top 98.7% and 96.4% | `rx_full_3`, `top_full_3` |

Closed: the specification, interface and integration notes; the reference model and
the self-checking testbench (ten runs, bit-exact); the RTL of both levels, frozen;
constraints in four modes; synthesis, scan, clock trees, routing and GDS of both levels,
the partition's LEF and per-corner Liberty views, the merged top GDS; the ECO stage on
the routed top, which its final layout comes from; the partition's whole sign-off but
mutants; the top's whole sign-off in every mode but the items below (timing, electrical, clocks, equivalence, gate simulation, power at 28.4 mW and IR drop at 0.23% from the six VDD and six VSS taps, routing, antennas); the project's own checks listed above, each seen to fail on a bad
case (`make check-selftest`, `make check-own-selftest`).

Open, with figures in [signoff/pending](signoff/pending) where sign-off judges them:
- the partition's mutant score, 25 of 30 in the draw over all modules, one catch short
  of 85%. The survivors: two registers left without reset that the first repetition
  rewrites before any read, the even SRAM's enable in test mode (the bench never runs
  functional traffic in test mode), the SRAM wrapper's step constant and the odd SRAM's
  read capture on writes (reasons in the pending row); no better test has been written
  for them yet, and a run with functional traffic in test mode would be the next one;
- the top's DRC item metal1_pin_Offgrid (`tool:`, see above), and its levels item, which
  follows the partition's open mutant score;
- the project's clock check finds six partition registers (read data beside the SRAMs
  and one spare flop) 0.310 to 0.311 ns after clk's mean on placement estimates, and
  up to 0.345 ns on the extraction, against 300 ps; scan_en reaches every register, so
  the check counts all of them as port registers. Sign-off's clocks check passes;
- the project's decap check finds one run of fill at the top (1.92 um at x 1767.84,
  y 1292.76 um) where a decap cell fits;
- the top's floorplan check (`make check-floorplan-top`) last ran on the layout of r006;
  on this layout it was not run, since its placement stage would have rebuilt the top
  under the sign-off run that was reading it;
- `make signoff` rebuilds both levels from the sources; the whole rebuild was last run
  in pieces during this work (see runs/r009), not in one call.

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
| `make final-top`, `make handoff` | the top to its merged GDS through the ECO stage (`make eco-top`: repairs on the routed database with the kit's extraction), and the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/handoff/` |
| `make check-scan-rx`, `check-scan-top`, `check-mbist-top`, `flat-timing` | the project's own post-layout checks; `flat-timing CHECK_SIGNOFF_TOP=DIR CHECK_SIGNOFF_RX=DIR` takes the parasitics of those sign-off runs' folders instead of the flow's |
| `make check-floorplan-rx`, `check-clocks-top`, `check-spares-top`, `check-decap-top`, `check-own-selftest`, `check-selftest` | floorplan, clock, spare-cell, decap and channel checks, and each check failing on its bad case |
| `make layout-pictures` | the pictures in `doc/images/` from the final DEFs |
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
