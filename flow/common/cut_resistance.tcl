# Cut resistance from the kit's technology LEF

# The platform gives each via a tenth of the resistance that the kit's technology LEF states and
# that sign-off extracts with. Every cut layer of the database takes the LEF's value; the result
# is a dict of layer and ohms.
proc set_cut_resistance {tech_lef} {
  set channel [open $tech_lef]
  set cut_ohms {}
  set layer ""
  set cut 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line all layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line all ohms]} {
      dict set cut_ohms $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line all name] && $name eq $layer} {
      set cut 0
    }
  }
  close $channel
  if {![dict size $cut_ohms]} {
    error "set_cut_resistance: no cut resistance in $tech_lef"
  }
  dict for {name ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  return $cut_ohms
}
