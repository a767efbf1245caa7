# Writes a spoiled copy of a database, to show that scripts/check_targets.tcl fails on it.
#   SPOIL=ungated: every flop behind a clock gate is moved onto the gate's clock input
#   SPOIL=slvt:    every third standard cell is swapped for its SLVT twin
read_db $::env(SPOIL_IN)
set block [ord::get_db_block]
set moved 0
set swapped 0
switch $::env(SPOIL) {
  ungated {
    foreach inst [$block getInsts] {
      if {![string match "ICG*" [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm CLK] getNet]
      set output [[$inst findITerm GCLK] getNet]
      if {$input eq "NULL" || $output eq "NULL"} {
        continue
      }
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
          incr moved
        }
      }
    }
    puts "spoil: $moved clock pins moved above their gates"
  }
  slvt {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    set db [ord::get_db]
    set index 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} {
        continue
      }
      if {[incr index] % 3} {
        continue
      }
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
    puts "spoil: $swapped cells swapped to SLVT"
  }
  default {
    error "spoil: SPOIL is ungated or slvt"
  }
}
if {$moved == 0 && $swapped == 0} {
  error "spoil: nothing changed"
}
write_db $::env(SPOIL_OUT)
