# FLOW SETTINGS
# A grade's settings include the level's own and override some of them, so an include
# is read in place and a later value wins, as in make.
proc read_settings { path {settings {}} } {
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$} $line -> name] } {
      set settings [read_settings [file join [file dirname $path] $name] $settings]
    } elseif { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

# PIN_EDGES as a list of {pattern edge}, in the order given.
proc pin_edge_rules { text } {
  set rules {}
  foreach item $text {
    set colon [string last : $item]
    if { $colon < 1 || $colon == [string length $item] - 1 } {
      error "PIN_EDGES item $item is not pattern:edge"
    }
    lappend rules [list [string range $item 0 [expr { $colon - 1 }]] [string range $item [expr { $colon + 1 }] end]]
  }
  return $rules
}

# The edge of the first pattern that matches, or an empty string.
proc planned_edge { rules name } {
  foreach rule $rules {
    lassign $rule pattern edge
    if { [string match $pattern $name] } {
      return $edge
    }
  }
  return ""
}
