# Read flops beside the memories

source $::env(CDP_FLOW)/outline.tcl

# Depth into the channel past the halo
# Read data leaves a memory late in the cycle, so each flop that takes it moves
# in front of its data pin, just past the halo, with the buffers that global
# placement put on the way, and legalization keeps them there.
set halo 40.0
set inset 15.0

# Flops behind a data pin, and the buffers and inverters on the way
proc cdp_read_loads {iterm} {
  set flops {}
  set chain {}
  set pending [list [$iterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*dfrbp* $master] && [[$load getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend chain $inst
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend chain $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $chain]
}

# Seat the flops on free sites where a level asks for it
# At sixteen lanes detailed placement moved read flops up to 427 um along their rows from where this step had set
# them (run 19). Such a level seats each flop on a free site in front of its pin, in three rows in turn, since a flop
# is as wide as the dual-port macros' pin pitch, and holds it firm through detailed placement, after which
# flow/place_checks.tcl releases it.
set seated [expr {[info exists ::env(CDP_READ_SEATED)] && $::env(CDP_READ_SEATED)}]
if {$seated} {
  set first_row [lindex [$::cdp_block getRows] 0]
  set row_height [[$first_row getSite] getHeight]
  set site_width [[$first_row getSite] getWidth]
  set row_origin [[$first_row getBBox] yMin]
  set site_origin [[$first_row getBBox] xMin]
  set ::cdp_taken {}
  foreach inst [$::cdp_block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend ::cdp_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set row_orient [dict create]
  set row_spans {}
  foreach row [$::cdp_block getRows] {
    set box [$row getBBox]
    dict set row_orient [$box yMin] [$row getOrient]
    lappend row_spans [$box yMin] [$box xMin] [$box xMax]
  }
}

# Site box clear of fixed cells and of flops already seated
proc cdp_site_free {x0 y0 x1 y1} {
  foreach {a b c d} $::cdp_taken {
    if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
      return 0
    }
  }
  return 1
}

set moved 0
foreach macro [$::cdp_block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set y [expr {[$box yMax] + [cdp_um [expr {$halo + $inset}]]}]
  } else {
    set y [expr {[$box yMin] - [cdp_um [expr {$halo + $inset}]]}]
  }
  set count 0
  if {!$seated} {
    foreach iterm [$macro getITerms] {
      if {![string match *_DOUT* [[$iterm getMTerm] getName]]} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      lassign [cdp_read_loads $iterm] flops chain
      if {![llength $flops]} continue
      foreach inst [concat $chain $flops] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      incr count [llength $flops]
    }
  } else {
    set deeper [expr {[$macro getOrient] eq "MX" ? $row_height : -$row_height}]
    set pins {}
    foreach iterm [$macro getITerms] {
      if {![string match *_DOUT* [[$iterm getMTerm] getName]]} continue
      set pin [$iterm getBBox]
      lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $iterm]
    }
    set order 0
    foreach entry [lsort -integer -index 0 $pins] {
      lassign $entry x iterm
      lassign [cdp_read_loads $iterm] flops chain
      if {![llength $flops]} continue

      # Take the next of three rows, on the row grid
      set row_y [expr {$y + ($order % 3) * $deeper}]
      set row_y [expr {$row_origin + int(round(double($row_y - $row_origin) / $row_height)) * $row_height}]
      incr order
      foreach inst $chain {
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
      }

      # Seat each flop on the nearest free site at or east of its pin, inside its row
      foreach inst $flops {
        set width [[$inst getMaster] getWidth]
        set site_x [expr {$site_origin + int(round(double($x - $width / 2 - $site_origin) / $site_width)) * $site_width}]
        foreach {span_y span_x0 span_x1} $row_spans {
          if {$span_y == $row_y && $x >= $span_x0 && $x <= $span_x1} {
            set last [expr {$span_x0 + (($span_x1 - $width - $span_x0) / $site_width) * $site_width}]
            set site_x [expr {max($span_x0, min($site_x, $last))}]
          }
        }
        while {![cdp_site_free $site_x $row_y [expr {$site_x + $width}] [expr {$row_y + $row_height}]]} {
          set site_x [expr {$site_x + $site_width}]
        }
        lappend ::cdp_taken $site_x $row_y [expr {$site_x + $width}] [expr {$row_y + $row_height}]
        if {[dict exists $row_orient $row_y]} {
          $inst setOrient [dict get $row_orient $row_y]
        }
        $inst setLocation $site_x $row_y
        $inst setPlacementStatus FIRM
      }
      incr count [llength $flops]
    }
  }
  if {$count} {
    puts "read flops: $count of [$macro getName] moved in front of its pins"
  }
  incr moved $count
}
if {$moved == 0} {
  error "read flops: no memory read flop found"
}
