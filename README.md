# Chiton-PPD

Chiton-PPD is the pulsed-RF point-in-pulse and pulse-profile detector of a vector network
analyzer's receiver ASIC, in IHP SG13G2 at 133.33 MHz. Four identical receiver
partitions (`chiton_rx`, hardened and placed four times) each take one 16-bit IF sample
per cycle, mix it to baseband with a 32-bit NCO, filter and decimate the samples inside
the pulse window with a halfband filter, accumulate a 256-bin pulse profile in two SRAMs
and form a point-in-pulse result once per pulse period. The top (`chiton_top`) holds the
pulse timing generator, the AXI4-Lite register file, the result merger with two readout
buffers and a 64-bit AXI4-Stream, memory BIST with a JTAG TAP, and two stages of a
passing 144-bit calibration bus.

![placed top level](doc/images/chiton_top_placed.png)

The picture is the placed top level: four partitions in the west column, the top's own
column on the east with the two readout buffers upright.

## Status

The design is not signed off. RTL, testbench, constraints and the flow through
placement exist at both levels; routing, GDS and the whole sign-off run are open.

| target | specification | measured | run |
|---|---|---|---|
| clock, slow corner, placed | 7.5 ns, worst slack no worse than -0.375 ns | partition +0.242 ns, top +0.325 ns (func) | r002, r003 |
| partition size | about 15,000 cells | 15,077 cells at HB_TAPS = 27 | r001 |
| top's own logic | about 14,000 cells | 14,714 cells | r001 |
| partition utilization | 52% | 51.7% at the floorplan | r002 |
| throughput | 533.3 input samples per us (goal at least 532) | see below | bench |

Figures come from the commit that carries this README; the runs are recorded in
[runs/](runs/runs.rst).

Closed: the specification and interface, the reference model, the RTL of both levels,
constraints in four modes, synthesis and placement of both levels on the designed
floorplan with placed timing met at the slow corner.

Open: scan chain stitching, clock trees, routing, GDS, the partition's views from a
routed layout, power analysis and IR drop, DRC and LVS, the whole sign-off run of each
level, coverage, and the project's own post-layout scripts. Items that sign-off fails
stand in [signoff/pending](signoff/pending).

## Using it

Required tools: the `signoff` command (the project's sign-off), and the synthesis,
place-and-route, simulation and equivalence tools named in [tools/](tools/README.rst),
with OpenROAD-flow-scripts at `$FLOW_HOME` and the IHP SG13G2 PDK at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off's lock, design, bench and mutant checks at both levels, the partition's flow through placement with the equivalence check, the early sign-off of both levels, and the floorplan check's self-test |
| `make bench` | every testbench run in Verilator |
| `make synth-rx`, `make place-rx`, `make place-top` | synthesis and placement of each level |
| `make check-floorplan-rx`, `make check-floorplan-top` | the placed design against the floorplan and scan targets |

`build/` holds every generated file; make it a link to a large disk before the first
run.

## Layout of the repository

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
| `scripts/` | the project's own checks and generators |
| `tests/cases/` | inputs that the project's checks are tested on |
