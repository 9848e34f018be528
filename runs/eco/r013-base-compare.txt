# make base-compare on the build of run r013
same layout  chiton_rx.gds (bytes differ only in the dates of 208 headers; size 44731448 against 44731448)
same bytes   chiton_rx.lef
same bytes   chiton_rx.v
same bytes   chiton_rx_fast.lib
same bytes   chiton_rx_fast.spef
same bytes   chiton_rx_slow.lib
same bytes   chiton_rx_slow.spef
same bytes   chiton_rx_typ.lib
same bytes   chiton_rx_typ.spef
same layout  chiton_top.gds (bytes differ only in the dates of 245 headers; size 134051554 against 134051554)
same bytes   chiton_top.lef
same bytes   chiton_top.v
same bytes   chiton_top_fast.lib
same bytes   chiton_top_fast.spef
same bytes   chiton_top_slow.lib
same bytes   chiton_top_slow.spef
same bytes   chiton_top_typ.lib
same bytes   chiton_top_typ.spef
same bytes   constraints/chiton_rx/func.sdc
same bytes   constraints/chiton_rx/mbist.sdc
same bytes   constraints/chiton_rx/scan_capture.sdc
same bytes   constraints/chiton_rx/scan_shift.sdc
same bytes   constraints/chiton_top/func.sdc
same bytes   constraints/chiton_top/mbist.sdc
same bytes   constraints/chiton_top/scan_capture.sdc
same bytes   constraints/chiton_top/scan_shift.sdc
26 files compared with runs/handoff/r011-MANIFEST.txt, 0 differ
