read_db $::env(LEF_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE).full

# The abstract keeps the supply pins on the layers named in LEF_SUPPLY_LAYERS alone and obstructs
# every other layer over the whole outline. The full abstract gives the supply pins every shape of
# the grid down to M1 and obstructs the supply layers as well, which would leave the chip's grid
# nothing to land on.
set supply_layers $::env(LEF_SUPPLY_LAYERS)
set input [open $::env(LEF_FILE).full]
set lines [split [read $input] \n]
close $input

# macro body: supply pins cut to their layers, obstructions without them
set body {}
set header {}
set used_vias {}
set in_macro 0
set in_pin 0
set supply 0
set in_obs 0
set keep 0
foreach line $lines {
  if {!$in_macro} {
    if {[string match "MACRO *" $line]} {
      set in_macro 1
      lappend body $line
    } else {
      lappend header $line
    }
    continue
  }
  if {[regexp {^  PIN (\S+)} $line]} {
    set in_pin 1
    set supply 0
    set keep 0
  } elseif {$in_pin && [regexp {^\s+USE (POWER|GROUND) ;} $line]} {
    set supply 1
  } elseif {$in_pin && [regexp {^  END } $line]} {
    set in_pin 0
  } elseif {[regexp {^  OBS} $line]} {
    set in_obs 1
    set keep 0
  } elseif {$in_obs && [regexp {^  END$} $line]} {
    set in_obs 0
  }
  if {($in_pin && $supply) || $in_obs} {
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set keep [expr {($layer in $supply_layers) == ($in_pin && $supply)}]
      if {$keep} {
        lappend body $line
      }
      continue
    }
    if {[regexp {^\s+VIA } $line]} {
      continue
    }
    if {[regexp {^\s+(RECT|POLYGON) } $line]} {
      if {$keep} {
        lappend body $line
      }
      continue
    }
  } elseif {[regexp {^\s+VIA \S+ \S+ (\S+)} $line -> via]} {
    dict set used_vias $via 1
  }
  lappend body $line
}

# via definitions that a kept shape still names
set output [open $::env(LEF_FILE) w]
set skip 0
set last ""
foreach line $header {
  if {[regexp {^VIA (\S+)} $line -> via]} {
    set skip [expr {![dict exists $used_vias $via]}]
  }
  if {!$skip && ($line ne "" || $last ne "")} {
    puts $output $line
    set last $line
  }
  if {$skip && [regexp {^END } $line]} {
    set skip 0
  }
}
puts -nonewline $output [join $body \n]
close $output
file delete $::env(LEF_FILE).full
