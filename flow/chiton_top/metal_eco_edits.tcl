# release 1.1: DROPPED (STATUS[3]) in spare cells. Nets of the 1.0 netlist that the change
# reads, found by simulating candidate cones against the RTL's expressions:
#   _03113_  result_drop (slot_any & full), from _12400_
#   _02862_  drops_counted == 0, from _12149_
#   _01668_  read_address == STATUS, from _10955_
#   _01820_  complement of the PROFILE_DROPS, TRIG_IGNORED and RESULT_DROPS terms of bit 3 of
#            the read mux, into _11119_/A1
# The register takes the core reset from the branch that resets drops_counted.

set flop [::pick_spare flop {_12400_ _12149_}]
set set_nor [::pick_spare nor {_12400_ _12149_}]
set set_nand [::pick_spare nand {_12400_ _12149_}]
set status_nand [::pick_spare nand {_11119_}]
set status_inv [::pick_spare inv {_11119_}]
set select_nand [::pick_spare nand {_10955_}]

set block [ord::get_db_block]
set dropped [[$flop findITerm Q] getNet]
if {$dropped eq "NULL"} {
  utl::error FLW 1012 "metal eco: [$flop getName]/Q drives no net"
}
set dropped [$dropped getName]
set reset [[[$block findInst {u_merge.drops_counted[0]$_DFF_PP0_}] findITerm RESET_B] getNet]

# dropped <= dropped | result_drop | drops_counted != 0
::wire_pin $set_nor A _03113_
::wire_pin $set_nor B $dropped
::wire_pin $set_nor Y eco_dropped_hold_n
::wire_pin $set_nand A eco_dropped_hold_n
::wire_pin $set_nand B _02862_
::wire_pin $set_nand Y eco_dropped_next
::wire_pin $flop D eco_dropped_next
::wire_pin $flop RESET_B [$reset getName]

# bit 3 of the read mux also reads dropped at STATUS
::wire_pin $select_nand A _01668_
::wire_pin $select_nand B $dropped
::wire_pin $select_nand Y eco_status_dropped_n
::wire_pin $status_nand A _01820_
::wire_pin $status_nand B eco_status_dropped_n
::wire_pin $status_nand Y eco_read3_low_n
::wire_pin $status_inv A eco_read3_low_n
::wire_pin $status_inv Y eco_read3_low
::wire_pin [$block findInst _11119_] A1 eco_read3_low
