# Kit views for the hand-off sessions

# Top of the level, the twelve-lane block unless the build names another
set ::cdp_top sardoal_cdp
if {[info exists ::env(CDP_TOP)] && $::env(CDP_TOP) ne ""} {
  set ::cdp_top $::env(CDP_TOP)
}

set ::cdp_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::cdp_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ::cdp_macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# Corner names, each with its cell and memory conditions
# The kit characterizes the memories' fast corner at -55 C, against -40 C for the cells.
set ::cdp_corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
  typ_1p20V_25C {typ_1p20V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}

# Liberty files of a corner
proc cdp_libraries {corner} {
  if {![dict exists $::cdp_corners $corner]} {
    error "hand-off: unknown corner $corner, not one of [dict keys $::cdp_corners]"
  }
  lassign [dict get $::cdp_corners $corner] cells memories
  set files [list $::cdp_platform/lib/sg13g2_stdcell_$cells.lib]
  foreach macro $::cdp_macros {
    lappend files $::cdp_sram/lib/${macro}_$memories.lib
  }
  return $files
}

# Read a corner, into a scene if one is named
proc cdp_read_libraries {corner {scene ""}} {
  foreach file [cdp_libraries $corner] {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# Layout from the DEF, for the open tools
proc cdp_read_def {def} {
  read_lef $::cdp_platform/lef/sg13g2_tech.lef
  read_lef $::cdp_platform/lef/sg13g2_stdcell.lef
  foreach macro $::cdp_macros {
    read_lef $::cdp_sram/lef/$macro.lef
  }
  read_def $def
  cdp_check_macros
}

# Stop on a macro without views here
proc cdp_check_macros {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK" && $master ni $::cdp_macros} {
      error "hand-off: [$inst getName] is a $master, which has no views in flow/handoff_setup.tcl"
    }
  }
}
