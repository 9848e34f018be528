r005: top global route overflow
===============================

The top, placed with stitched chains (eight chains, 48 lockup latches) and spare cells,
was routed globally against the routed partition's abstract. Overflow stood at about
190,000 tracks on 57,000 gcell edges and did not fall between iterations, so the run was
stopped before detailed routing. The clock tree of that run spread clk arrivals from
0.78 to 2.74 ns, because the builder balanced the top's registers against the
partitions' 1.8 ns internal latency, with axil_clk at 0.70 ns and jtag_tck at 0.51 ns.

The cause is taken up in the next top run with a congestion map.
