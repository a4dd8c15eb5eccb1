# NETLIST WALKS
# Small steps through the database that the scan and hold scripts share.
namespace eval walk {}

# The output pin that drives a net, or "" where none does.
proc walk::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The net on a cell's (first) input, or NULL.
proc walk::input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# The net on a cell's output, or NULL.
proc walk::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc walk::is_scan_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Buffers and inverters, which repair and the hold steps put on a path without changing its function
# beyond an inversion.
proc walk::is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# The net on a scan register's output, made (named INSTANCE_scan) if the output is unread, so that the
# chain can go on from it.
proc walk::qn_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}
