# Libraries, design and settings shared by every layout stage

set stage_start [clock seconds]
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

# The fast corner, for the stages that repair and report hold there; the macros' single views
# serve both corners and are read once
set fast_libraries {}
if {[info exists ::env(FAST_LIBS)]} {
  set fast_libraries [concat $::env(FAST_LIBS) $::env(FAST_BLOCK_LIBS)]
  foreach library $fast_libraries {
    if {$library ni [concat $::env(LIBS) $::env(BLOCK_LIBS)]} {
      read_liberty $library
    }
  }
}

# Cells that layout may not add: the kit's thin cells crowd the pins, and the Q-output
# flops have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# Hold repair with the kit's delay cells
# HB1 to HB4 give up to twice a buffer's delay for their area, so hold costs fewer and smaller
# cells. They are thin cells too, and are freed only while hold is repaired.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc repair_hold {margin} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_delay_cells
}

# Wire parasitics of the kit
proc load_wire_rc {} {
  source $::platform/setRC.tcl
}

# One timing mode of the level's constraints
proc read_mode {mode} {
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC)
}

# Every mode of the level, each its own scene at the session's corner and, where the stage reads
# it, at the fast corner too, so that repairs see them all. Read again once the tree is built, the
# port budgets count from the mean clock arrival at the registers, and the clocks are propagated.
proc read_all_modes {} {
  foreach mode $::modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(SDC)
  }
  if {![info exists ::scenes_defined]} {
    set libraries [concat $::env(LIBS) $::env(BLOCK_LIBS)]
    foreach mode $::modes {
      define_scene $mode -mode $mode -liberty $libraries
      if {[llength $::fast_libraries]} {
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libraries
      }
    }
    set ::scenes_defined 1
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode $::modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::modes 0]
}

# Cells added since the grid was built join the supplies before each save
proc save_stage {name} {
  global_connect
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
  puts [format "Stage %s: %.1f min" $name [expr {([clock seconds] - $::stage_start) / 60.0}]]
}
