# Register arrays

# Mark the memories that the design writes, up to the size limit. Constant
# tables and larger memories are left to the flow and its size check.
memory_collect
set memories [tee -q -s result.string select -list t:\$mem_v2]
foreach memory [split [string trim $memories] "\n"] {
  regexp {^(.*)/([^/]*)$} $memory -> module cell
  set ports [rtlil::get_param -uint $module $cell WR_PORTS]
  set bits [expr {[rtlil::get_param -uint $module $cell WIDTH] * [rtlil::get_param -uint $module $cell SIZE]}]
  if {$ports > 0 && $bits <= $::env(SYNTH_MEMORY_MAX_BITS)} {
    rtlil::set_attr -true $module $cell register_array
  }
}

# Map them to flops a word each before synthesis merges their ports.
# Synthesis widens an array whose words are written together, and the flops
# then take the wide words' names (c_i[0][24] for c_i[1][0]), which the RTL
# comparison cannot pair.
memory_map a:register_array
