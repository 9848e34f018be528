# The platform's RC script gives every via 2 ohm, and the database keeps that value, so the
# flow's extraction read a tenth of the kit's via resistance: a routed top net of 78 cuts
# came to 843 ohm where sign-off's extraction gave 3,336, and the flow saw +0.36 ns where
# sign-off saw -0.10 ns. Cuts go back to the technology LEF's values, for the estimates
# (in the Liberty unit, kohm) and for extraction (in the database, ohm).
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
utl::info FLW 972 "cut resistances at the technology LEF's values: Via1 [[[ord::get_db_tech] findLayer Via1] getResistance] ohm"
