set clk_period 1134
set scan_shift 0
source [file join [file dirname [info script]] tsu_engine.common.sdc]
