set clk_period 1134
set fabric_period 4000
set scan_shift 0
source [file join [file dirname [info script]] spoleto_tsu.common.sdc]
