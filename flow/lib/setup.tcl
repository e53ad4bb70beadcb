# Libraries, design and settings shared by every layout stage

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/$level/settings.tcl

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x21 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach view $::env(BLOCK_LEFS) {
  read_lef $view
}

# Timing views of the session's corner, the slow one unless the stage names another; the first
# file gives the units (ps, fF)
foreach library $::env(LIBS) {
  read_liberty $library
}
foreach view $::env(BLOCK_LIBS) {
  read_liberty $view
}

# Cells that layout may not add: the kit's thin cells crowd the pins, and the Q-output
# flops have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# Wire parasitics of the kit
proc load_wire_rc {} {
  source $::platform/setRC.tcl
}

# One timing mode of the level's constraints
proc read_mode {mode} {
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC)
}

# Every mode of the level, each its own scene at the session's corner, so that repairs see them all
proc read_all_modes {} {
  foreach mode $::modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(SDC)
  }
  set libraries [concat $::env(LIBS) $::env(BLOCK_LIBS)]
  foreach mode $::modes {
    define_scene $mode -mode $mode -liberty $libraries
  }
  set_mode [lindex $::modes 0]
}

# Cells added since the grid was built join the supplies before each save
proc save_stage {name} {
  global_connect
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
}
