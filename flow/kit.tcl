# ASAP7 views for every stage

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the layers, sites and cell outlines
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# Read the slow corner, RVT first, and the fast one where a stage sets corners
if {![info exists corners]} {
  set corners slow
}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {R L SL} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${stamp}.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# Bar the flop with no scan twin, the slivers and new clock gates
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# Read constraints, stopping at any query that matches nothing
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
          if {[llength [strict_QUERY -quiet {*}$options $pattern]] == 0} {
            error "constraints: QUERY $pattern matches nothing"
          }
        }
      }
      return [strict_QUERY {*}$args]
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} {
    error $message
  }
}
