# Signal pins where the released abstract has them. Release 1.2 keeps release 1.1's abstract, since the
# node top keeps its floorplan and swaps the new views in. The pin placer chose release 1.0's positions
# inside the regions of each interface (adc and the packet stream at the middle of the band on the west
# and east edges, clk_dsp and its reset at the southwest corner, test ports south and west of C0, the
# AHB-Lite slave between C1 and S0), from that release's placement, so a new placement would move them.
# Here every signal pin of PIN_LEF gets its layer and rectangle back and is fixed, and the placer that
# follows has nothing left to move. A pin of the design that the LEF lacks, or of the LEF that the
# design lacks, stops the flow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(PIN_LEF)]
set lines [split [read $file] \n]
close $file

set pins {}
set name ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set name [lindex $words 1]
      set use SIGNAL
      set layer ""
      set rects {}
    }
    USE {
      if {$name ne ""} {
        set use [lindex $words 1]
      }
    }
    LAYER {
      if {$name ne ""} {
        set layer [lindex $words 1]
      }
    }
    RECT {
      if {$name ne ""} {
        lappend rects [list $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {$name ne "" && [lindex $words 1] eq $name} {
        if {$use ne "POWER" && $use ne "GROUND"} {
          if {[llength $rects] != 1} {
            utl::error FLW 7005 "pin placement: $name has [llength $rects] rectangles in $::env(PIN_LEF), not one"
          }
          dict set pins $name [lindex $rects 0]
        }
        set name ""
      }
    }
  }
}
if {[dict size $pins] == 0} {
  utl::error FLW 7006 "pin placement: no signal pin read from $::env(PIN_LEF)"
}

set placed 0
foreach bterm [$block getBTerms] {
  set pin [$bterm getName]
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  if {![dict exists $pins $pin]} {
    utl::error FLW 7007 "pin placement: $pin has no position in $::env(PIN_LEF)"
  }
  lassign [dict get $pins $pin] layer x1 y1 x2 y2
  # the rectangle itself, in database units: place_pin takes a centre and rounds odd sizes
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    utl::error FLW 7008 "pin placement: $pin is on $layer, which the technology lacks"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $tech_layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  $bpin setPlacementStatus FIRM
  dict unset pins $pin
  incr placed
}
if {[dict size $pins] > 0} {
  utl::error FLW 7010 "pin placement: [join [dict keys $pins] {, }] of $::env(PIN_LEF) are not in the design"
}
puts "pin placement: $placed signal pins fixed where $::env(PIN_LEF) has them"
