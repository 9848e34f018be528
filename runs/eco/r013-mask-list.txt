# make mask-list in run r013: the merged GDS of the rebuilt release 1.0 against release 1.1
same          Activ 1/0
same          Activ 1/22
same          GatPoly 5/0
same          GatPoly 5/22
same          Cont 6/0
differs metal Metal1 8/0               in 1 cells: chiton_top
same          Metal1 8/2
same          Metal1 8/22
same          Metal1 8/25
same          Metal1 8/29
differs metal Metal2 10/0              in 1 cells: chiton_top
same          Metal2 10/2
differs metal Metal2 10/22             in 1 cells: chiton_top
same          Metal2 10/25
same          Metal2 10/29
same          pSD 14/0
same          layer 16/0
differs metal Via1 19/0                in 1 cells: chiton_top
same          layer 25/0
differs metal Via2 29/0                in 1 cells: chiton_top
differs metal Metal3 30/0              in 1 cells: chiton_top
same          Metal3 30/2
differs metal Metal3 30/22             in 1 cells: chiton_top
same          Metal3 30/25
same          Metal3 30/29
same          NWell 31/0
differs metal Via3 49/0                in 1 cells: chiton_top
differs metal Metal4 50/0              in 1 cells: chiton_top
same          Metal4 50/2
differs metal Metal4 50/22             in 1 cells: chiton_top
same          Metal4 50/25
same          layer 63/0
differs metal Via4 66/0                in 1 cells: chiton_top
differs metal Metal5 67/0              in 1 cells: chiton_top
differs metal Metal5 67/22             in 1 cells: chiton_top
same          layer 99/31
same          TopVia1 125/0
same          TopMetal1 126/0
same          TopMetal1 126/2
same          TopMetal1 126/22
same          TopMetal1 126/25
same          TopVia2 133/0
same          TopMetal2 134/0
same          TopMetal2 134/2
same          TopMetal2 134/22
same          TopMetal2 134/25
same          layer 189/4
58 instances in cell chiton_top only in the first file, of VIA_Via1_XY, VIA_Via1_YY, VIA_Via2_YX, VIA_Via3_XY, VIA_Via4_YX
91 instances in cell chiton_top only in the second file, of VIA_Via1_XY, VIA_Via1_YY, VIA_Via2_YX, VIA_Via3_XY, VIA_Via4_YX
13 of 47 layers differ: Metal1 8/0, Metal2 10/0, Metal2 10/22, Via1 19/0, Via2 29/0, Metal3 30/0, Metal3 30/22, Via3 49/0, Metal4 50/0, Metal4 50/22, Via4 66/0, Metal5 67/0, Metal5 67/22
0 base layers differ
