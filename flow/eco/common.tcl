# Shared procedures of the revision B scripts
#
# A script runs in one of two modes. On the layout (the default) it opens
# revision A's routed database, adds the cells, places and routes them. With
# SLC_ECO_NETLIST it reads revision A's synthesized netlist instead, adds the
# same cells and saves revision B's reference netlist in SLC_ECO_OUT, which
# sign-off proves the layout against.

set ::eco_netlist [info exists ::env(SLC_ECO_NETLIST)]

proc eco_open {} {
  if {$::eco_netlist} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_verilog $::env(SLC_ECO_NETLIST)
    link_design $::env(DESIGN_NAME)
  } else {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design 5_route.odb 5_route.sdc
  }
}

# The netlist is written from the saved database in a session of its own,
# which groups the new ports into a bus as in the layout's netlist.
proc eco_write_netlist {} {
  write_db $::env(SLC_ECO_OUT)
  puts "eco: [llength $::new_cells] cells added to the netlist, saved in $::env(SLC_ECO_OUT)"
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no cell driver"
}

proc expect_master {cell pattern} {
  if {![string match $pattern [[$cell getMaster] getName]]} {
    error "eco: [$cell getName] is [[$cell getMaster] getName], not $pattern"
  }
}

proc is_register {cell} {
  return [regexp {^(SDFH|DFFH)} [[$cell getMaster] getName]]
}

# The register behind a net, through buffers
proc behind_buffers {net} {
  set cell [driver $net]
  while {[string match BUF* [[$cell getMaster] getName]]} {
    set net [pin_net $cell A]
    set cell [driver $net]
  }
  return $cell
}

set ::new_cells {}
set ::touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc add_cell {master_name name x y} {
  set cell [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  if {$cell eq "NULL"} {
    error "eco: instance $name exists"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  return $cell
}
proc connect {cell pin net} {
  [$cell findITerm $pin] connect $net
  touch $net
}
# Nets are named apart from cells, which share one name space in Verilog
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}
proc gate {master_name name x y inputs} {
  set cell [add_cell $master_name $name $x $y]
  foreach {pin net} $inputs {
    connect $cell $pin $net
  }
  set output [new_net "$name\_y"]
  connect $cell Y $output
  return $output
}

# A new register ahead of an old one in its scan chain, on its clock leaf.
# The synthesized netlist has no scan yet, so there it only shares the clock.
proc add_register {name neighbour} {
  lassign [$neighbour getLocation] x y
  set register [add_cell [[$neighbour getMaster] getName] $name $x $y]
  connect $register CLK [pin_net $neighbour CLK]
  set output [new_net "[string map {\\ {} \[ _ \] {} $ _} $name]_qn"]
  connect $register QN $output
  if {!$::eco_netlist} {
    connect $register SE [pin_net $neighbour SE]
    set chain [pin_net $neighbour SI]
    [$neighbour findITerm SI] disconnect
    connect $register SI $chain
    connect $neighbour SI $output
  }
  return $register
}

# The net that an input port feeds, after its input buffer on the layout
proc port_input {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$::eco_netlist} {
    return $net
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
    error "eco: $name has no input buffer"
  }
  return [pin_net [lindex $buffers 0] Y]
}
