r001: first synthesis and the halfband tap count
================================================

The partition was synthesized at each accepted tap count with the slow Liberty, the
technology LEF and the func constraints, every register kept under its own name. The
SRAMs are 186,361 um2 of each area.

.. list-table::
   :header-rows: 1

   * - HB_TAPS
     - cells
     - buffers
     - flops
     - area, um2
   * - 23
     - 14,055
     - 405
     - 3,399
     - 454,058
   * - 27
     - 15,033
     - 464
     - 3,665
     - 474,064
   * - 31
     - 15,943
     - 484
     - 3,870
     - 490,292
   * - 35
     - 16,636
     - 515
     - 4,136
     - 507,930
   * - 39
     - 17,818
     - 489
     - 4,368
     - 528,385

27 taps come nearest the planned 15,000 cells, so ``HB_TAPS`` is 27. The top's own logic,
with the partitions as black boxes, is 14,714 cells (13,830 without buffers) and
352,198 um2, 5% over its plan; the 32-entry result FIFO is its largest item.

Before this run the mixer used two byte products and the halfband full coefficient
products. The synthesis estimate put the NCO, mixer and halfband stages 0.66 to 0.85 ns
short of 7.5 ns, so the mixer was split into four nibble products and each coefficient
into an upper and a lower part added in the next stage.
