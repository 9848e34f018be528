# scripts/def_compare.py in run r013: release 1.0's top DEF (rebuilt) against release 1.1's
cells: 125341 at the start, 125341 at the end; 0 added, 0 removed, 0 resized, 0 moved
nets: 5 new (eco_dropped_hold_n eco_dropped_next eco_read3_low eco_read3_low_n eco_status_dropped_n)
nets: 11 with other pins (_01668_ _01820_ _02862_ _03113_ net9092 spare_28_high spare_28_low spare_28_q spare_41_low spare_42_low spare_55_low)
nets: 11 of 27230 rerouted (_01668_ _01820_ _02862_ _03113_ net9092 spare_28_high spare_28_low spare_28_q spare_41_low spare_42_low spare_55_low)
nets in the change list: 19; supply nets unchanged
0 failures
