# REVISION ties of the top: the tie that drives each bit's read data cone, traced back from the bit's read
# data register through logic only

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "revision ties: [$inst getName] has no output"
}

proc bit_tie {register} {
  set block [ord::get_db_block]
  set flop [$block findInst $register]
  if {$flop eq "NULL"} {
    error "revision ties: no register $register"
  }
  set ties {}
  set queue [list [[$flop findITerm D] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[regexp {^TIE(HI|LO)x1_} [$master getName]]} {
        lappend ties $driver
      } elseif {[$master getType] eq "CORE" && ![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  if {[llength $ties] != 1} {
    error "revision ties: [llength $ties] ties reach $register"
  }
  return [lindex $ties 0]
}

proc tie_value {inst} {
  return [string match TIEHI* [[$inst getMaster] getName]]
}

proc revision_ties {} {
  set ties [dict create]
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set ties $bit [bit_tie [format {u_ctrl_regs.resp_rdata[%d]$_DFFE_PP_} $bit]]
  }
  return $ties
}

proc revision_value {ties} {
  set value 0
  dict for {bit tie} $ties {
    set value [expr {$value | ([tie_value $tie] << $bit)}]
  }
  return $value
}
