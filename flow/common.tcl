# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram7_64x28
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_R
set tie_low_pin L

# FOLDERS
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set build_dir [env_or BUILD_DIR build]
set constraints_dir [env_or CONSTRAINTS_DIR constraints]
set dont_use_file $build_dir/cells/dont_use.txt

set_thread_count 4

# LIBRARIES
# Corner names follow the PDK's file names: SS, TT or FF.
proc liberty_files {corner} {
  global platform_dir sram_master
  set files {}
  # The PDK holds a later release of a few libraries beside the one the platform reads: keep the first.
  foreach vt {RVT LVT SLVT} {
    set seen {}
    foreach path [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*]] {
      regexp {^(.*)_nldm_} [file tail $path] -> family
      if {![string match *FAKE* $path] && $family ni $seen} {
        lappend seen $family
        lappend files $path
      }
    }
  }
  lappend files $platform_dir/lib/NLDM/$sram_master.lib
  return $files
}

proc read_lefs {extra_lefs} {
  global tech_lef cell_lefs platform_dir sram_master
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $platform_dir/lef/$sram_master.lef
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

proc read_libraries {corner {extra_lefs {}} {extra_libs {}}} {
  read_lefs $extra_lefs
  foreach lib [concat [liberty_files $corner] $extra_libs] {
    read_liberty $lib
  }
}

# From the clock tree on, setup and hold are repaired at the slow and fast corners together.
# Extra Liberty is given as a dictionary from corner to files.
proc read_corner_libraries {corners {extra_lefs {}} {extra_libs {}}} {
  read_lefs $extra_lefs
  define_corners {*}$corners
  foreach corner $corners {
    set files [liberty_files $corner]
    if {[dict exists $extra_libs $corner]} {
      lappend files {*}[dict get $extra_libs $corner]
    }
    foreach lib $files {
      read_liberty -corner $corner $lib
    }
  }
}

proc apply_dont_use {} {
  global dont_use_file
  if {![file exists $dont_use_file]} {
    error "missing $dont_use_file"
  }
  set handle [open $dont_use_file]
  set cells {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    # Cells of libraries that the flow never reads (the SRAM threshold) cannot be picked anyway.
    if {[llength [get_lib_cells -quiet $line]] > 0} {
      lappend cells $line
    }
  }
  close $handle
  if {[llength $cells] == 0} {
    error "$dont_use_file lists no cell"
  }
  set_dont_use $cells
}

# STAGE DATABASES
proc load_stage {level stage} {
  global build_dir
  set path $build_dir/$level/$stage.odb
  if {![file exists $path]} {
    error "missing $path: run the stage before it"
  }
  read_db $path
}

proc save_stage {level stage} {
  global build_dir
  file mkdir $build_dir/$level
  write_db $build_dir/$level/$stage.odb
  write_def $build_dir/$level/$stage.def
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap a length in microns down to a multiple of a grid in microns.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name in the LEF libraries"
}

# STAGE SUMMARY
# Cell counts leave the taps and fill aside. Slacks and TNS are in the timer's unit (ps), one line a corner.
proc physical_cell {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# The netlist of a finished level leaves fill out, and keeps the taps as the placed netlist does.
proc final_fill_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $name] && $name ni $masters} {
      lappend masters $name
    }
  }
  return $masters
}

proc report_stage {corners path} {
  set cells 0
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[physical_cell [$inst getMaster]]} {
      incr physical
    } else {
      incr cells
    }
  }
  set lines [list "cells $cells (taps and fill $physical)"]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  foreach corner $corners {
    sta::redirect_string_begin
    report_clock_skew -corner $corner -digits 1
    report_clock_latency -corner $corner -include_internal_latency -digits 1
    lappend lines "== $corner clocks" [string trim [sta::redirect_string_end]]
  }
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}
