r004: partition to GDS
======================

The partition was taken from placement through scan stitching, clock tree, hold repair,
decap, routing, antenna repair and metal fill to a GDS, with the flow's own timing at
each stage (slow corner setup, fast corner hold, ns):

.. list-table::
   :header-rows: 1

   * - stage
     - func setup
     - scan_shift setup
     - hold
   * - placement
     - +0.433
     - +22.676
     - -0.263 (before the tree)
   * - clock tree
     - +0.278
     - +22.513
     - +0.091
   * - global route
     - +0.496
     - +22.609
     - +0.097
   * - final
     - +0.068
     - +22.524
     - +0.087

Global routing left no overflow (the busiest area at 97%), detailed routing ended with
no violations and antenna repair with none. The tree builder reports 1.671 to 1.728 ns
of insertion and 56 ps of skew; the project's clock check on the final DEF puts the
farthest port register 0.139 ns from the mean, inside the 300 ps limit. Eight chains of
461 to 462 flops hold every flop.

The grid builder stopped on PDN-0179 whenever Metal1 followpins and Metal5 straps were in
one grid, because both run horizontally, also with each joined only to TopMetal1. The
Metal5 straps are therefore added by script after the grid, mid-row and clear of the
rail via stacks, each joined to TopMetal1 by one multi-cut via per crossing. With
single-cut vias the router left 7,296 violations; with multi-cut vias it routed clean.

Open after this run: spare cells at 0.84% of cells against about 1%; Metal2 density at
33.7% against 35% and no TopMetal2 fill, left free for the top's straps; the kit's
density deck and sign-off were not run.
