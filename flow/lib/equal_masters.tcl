# Pairs of threshold flavours of one cell whose abstracts are equal: size,
# site, symmetry, and every shape of every pin and obstruction. A cell can be
# swapped between such a pair on a routed database with no new wiring.
# Run alone, it prints the pairs for the kit's LEFs.

proc lef_number { text } {
  return [format %.4f $text]
}

# The implant layers name the flavour, so they are compared under one name.
proc lef_layer { name } {
  regsub {^(SL|L|R)VT([NP])$} $name {VT\2} name
  return $name
}

proc lef_shape { kind coordinates } {
  if { $kind eq "RECT" } {
    lassign $coordinates x1 y1 x2 y2
    set coordinates [list [expr { min($x1, $x2) }] [expr { min($y1, $y2) }] \
      [expr { max($x1, $x2) }] [expr { max($y1, $y2) }]]
  }
  return [concat $kind [lmap value $coordinates { lef_number $value }]]
}

# Each macro is read into a dictionary of its properties, its pins and its
# obstructions, with shapes sorted per layer so that their order in the file
# does not count.
proc lef_macros { file flavour } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all -line {#.*$} $text {} text
  regsub -all {;} $text { ; } text
  set tokens [regexp -all -inline {\S+} $text]

  set macros [dict create]
  set statement {}
  set macro {}
  set pin {}
  set block {}
  set layer {}
  foreach token $tokens {
    if { $token ne ";" } {
      lappend statement $token
      set keyword [lindex $statement 0]
      if { $macro eq "" && [llength $statement] == 2 && $keyword eq "MACRO" } {
        set macro [lindex $statement 1]
        regsub "_$flavour\$" $macro {} base
        set shapes [dict create]
        set properties [dict create]
        set statement {}
      } elseif { $macro ne "" && $pin eq "" && $block eq "" && [llength $statement] == 2 && $keyword eq "PIN" } {
        set pin [lindex $statement 1]
        set statement {}
      } elseif { $macro ne "" && $statement eq "OBS" } {
        set block OBS
        set statement {}
      } elseif { $pin ne "" && $statement eq "PORT" } {
        set block PORT
        set statement {}
      } elseif { $macro ne "" && $keyword eq "END" && [llength $statement] == 2 } {
        if { [lindex $statement 1] eq $pin } {
          set pin {}
        } elseif { [lindex $statement 1] eq $macro } {
          foreach key [dict keys $shapes] {
            dict set properties shapes $key [lsort [dict get $shapes $key]]
          }
          dict set macros $base [dict create name $macro properties $properties]
          set macro {}
        } else {
          error "$file: unexpected [join $statement] in $macro"
        }
        set statement {}
      } elseif { $macro eq "" && $keyword eq "END" && [llength $statement] == 2 } {
        set statement {}
      } elseif { $statement eq "END" && $block ne "" } {
        set block {}
        set layer {}
        set statement {}
      }
      continue
    }

    if { $macro ne "" } {
      set keyword [lindex $statement 0]
      if { $block eq "OBS" } {
        set owner OBS
      } elseif { $pin ne "" } {
        set owner "PIN $pin"
      } else {
        set owner MACRO
      }
      switch -- $keyword {
        LAYER {
          set layer [lef_layer [lindex $statement 1]]
          if { ![dict exists $shapes [list $owner $layer]] } {
            dict set shapes [list $owner $layer] {}
          }
        }
        RECT - POLYGON {
          if { $block eq "" || $layer eq "" } {
            error "$file: shape outside a port or obstruction in $macro"
          }
          dict lappend shapes [list $owner $layer] [lef_shape $keyword [lrange $statement 1 end]]
        }
        FOREIGN {
          dict set properties FOREIGN [lmap value [lrange $statement 2 end] { lef_number $value }]
        }
        SIZE {
          dict set properties SIZE [list [lef_number [lindex $statement 1]] [lef_number [lindex $statement 3]]]
        }
        ORIGIN {
          dict set properties ORIGIN [lmap value [lrange $statement 1 end] { lef_number $value }]
        }
        default {
          if { $block ne "" } {
            error "$file: unexpected [join $statement] in $macro"
          }
          dict set properties [list $owner $keyword] [lrange $statement 1 end]
        }
      }
    }
    set statement {}
  }
  return $macros
}

# Every pair of flavours with equal abstracts, the faster flavour second.
proc equal_master_pairs { lef_dir } {
  set flavours {R L SL}
  foreach flavour $flavours {
    set files [glob -nocomplain $lef_dir/asap7sc7p5t_28_${flavour}_1x_*.lef]
    if { [llength $files] != 1 } {
      error "no single LEF for flavour $flavour in $lef_dir"
    }
    set library($flavour) [lef_macros [lindex $files 0] $flavour]
  }

  set pairs {}
  foreach slow $flavours {
    foreach fast [lrange $flavours [expr { [lsearch $flavours $slow] + 1 }] end] {
      dict for {base slow_macro} $library($slow) {
        if { ![dict exists $library($fast) $base] } {
          continue
        }
        set fast_macro [dict get $library($fast) $base]
        if { [dict get $slow_macro properties] eq [dict get $fast_macro properties] } {
          lappend pairs [list [dict get $slow_macro name] [dict get $fast_macro name]]
        }
      }
    }
  }
  return $pairs
}

if { [info exists argv0] && [file normalize $argv0] eq [file normalize [info script]] } {
  set lef_dir [lindex [concat $argv [list $env(FLOW_HOME)/platforms/asap7/lef]] 0]
  set pairs [equal_master_pairs $lef_dir]
  foreach pair $pairs {
    puts [join $pair]
  }
  puts stderr "[llength $pairs] pairs with equal pins and obstructions"
}
