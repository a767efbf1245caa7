source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set spef $::env(VIEWS_DIR)/$design.spef

# nets that parasitics must cover
set nets 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr nets
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# the final report of the flow extracts its database with the platform's rules, so its SPEF is taken as it is
set flow_spef [file rootname $::env(VIEWS_ODB)].spef
if {[file exists $flow_spef] && [file mtime $flow_spef] >= [file mtime $::env(VIEWS_ODB)]} {
  file copy -force $flow_spef $spef.tmp
  set parasitics "extracted by the flow ($flow_spef)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.tmp
  set parasitics "extracted with $::env(RCX_RULES)"
} elseif {$::env(VIEWS_ALLOW_ESTIMATE)} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement -spef_file $spef.tmp
  set parasitics "estimated from placement, not extracted"
} else {
  error "$::env(VIEWS_ODB) has no routing, and only VIEWS_ALLOW_ESTIMATE=1 accepts parasitics estimated from placement"
}

# one net of parasitics for every signal net with two pins or more
set in [open $spef.tmp]
set header [read $in 4096]
seek $in 0
set written 0
while {[gets $in line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr written
  }
}
close $in
if {![string match "*\n\\*DESIGN \"$design\"\n*" $header]} {
  error "$spef.tmp: no *DESIGN \"$design\""
}
if {$written != $nets} {
  error "$spef.tmp: $written nets of parasitics for $nets signal nets"
}

file rename -force $spef.tmp $spef
puts "parasitics $spef: $written nets, $parasitics"
