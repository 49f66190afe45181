source flow/common.tcl

foreach name {LAYOUT_DEF LAYOUT_IMAGE} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
set extra_lefs [env_or LAYOUT_LEFS {}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $platform_dir/lef/$sram_master.lef $extra_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -resolution [env_or LAYOUT_RESOLUTION 0.1] $::env(LAYOUT_IMAGE)
