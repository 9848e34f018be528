# the clock skew mend on the extracted layout (see the script)
source flow/scripts/clock_mend.tcl
