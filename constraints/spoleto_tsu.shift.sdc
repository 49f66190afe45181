set clk_period 10000
set fabric_period 10000
set scan_shift 1
source [file join [file dirname [info script]] spoleto_tsu.common.sdc]
