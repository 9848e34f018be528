pin spare_0_nand/A a
net a 4.00 4.50
