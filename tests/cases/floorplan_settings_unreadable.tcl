set utilization 0.52
proc size {} { return 1 }
