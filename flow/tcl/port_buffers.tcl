# Scan ports with no buffer of their own.
#
# The flow buffers its ports before global placement, while the RTL still leaves scan_in unread
# and ties scan_out low, and buffer_ports skips unread inputs and constant outputs: in run r18 it
# buffered 238 of 258 data inputs and 187 of 206 outputs, none of them a scan port. Stitching
# then joined each scan port straight to its chain, and only the long-wire repair after placement
# put a buffer (wire*, max_cap*) on 29 of the 32; scan_in[10], scan_in[15] and scan_out[6], whose
# chain ends lay near their ports, stayed bare. This pass runs after stitching: a scan port whose
# net reaches anything other than one buffer gets a BUFx2 of its own next to the port, between
# the port and what its net reached.

proc port_buffer_master {} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "port buffers: no BUFx2_ASAP7_75t_R in the libraries"
  }
  return $master
}

# true where the port's net holds exactly one instance pin, a buffer's A (input) or Y (output)
proc port_is_buffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    return 0
  }
  set iterm [lindex $iterms 0]
  set pin [[$iterm getMTerm] getName]
  if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    return 0
  }
  if {[$bterm getIoType] eq "INPUT"} {
    return [expr {$pin eq "A"}]
  }
  return [expr {$pin eq "Y"}]
}

# a buffer between the port and its net, placed at the port and clamped into the core.
# The net on the port's side bears the port's name, because write_verilog names an input
# port's net after the port and joins an output to another net only by an assign: with the port
# moved to a net of another name, the netlist drove the input port scan_in[1] from its buffer.
# An input keeps its net and its loads move to a new one; an output, which stitching joined to
# the net of its chain's last flop, moves to a new net of its own name.
proc buffer_port {bterm} {
  set block [ord::get_db_block]
  set port [$bterm getName]
  set tag [string map {"\[" _ "\]" ""} $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port buffers: $port has no net"
  }
  set master [port_buffer_master]
  set inst [odb::dbInst_create $block $master "${tag}_port_buffer"]
  if {$inst eq "NULL"} {
    error "port buffers: cannot create ${tag}_port_buffer"
  }

  if {[$net getName] eq $port} {
    set outer $net
    set inner [odb::dbNet_create $block "${tag}_port_inner"]
    if {$inner eq "NULL"} {
      error "port buffers: cannot create net ${tag}_port_inner"
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    set inner $net
    set outer [odb::dbNet_create $block $port]
    if {$outer eq "NULL"} {
      error "port buffers: $port is on net [$net getName] and a net named $port exists"
    }
    $bterm disconnect
    $bterm connect $outer
  }

  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $outer
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $outer
  }
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# every port that matches one of the patterns and is not buffered gets a buffer; returns their names
proc buffer_bare_ports {patterns} {
  set block [ord::get_db_block]
  set added {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set match 1
      }
    }
    if {!$match || [port_is_buffered $bterm]} {
      continue
    }
    buffer_port $bterm
    lappend added $port
  }
  return $added
}
