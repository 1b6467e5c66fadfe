# Release targets of the clock and timing checks, and their rows in the pending list

# A target is held apart from the specification's limit and judged only where the check
# says. A miss fails the check unless the pending list holds a row for it. Such a row has
# a key LEVEL.CHECK.ITEM with no colon, which sign-off leaves to the project, and its
# reason opens with the figure in ps:
#   rxdsp.clocks.core_clk.insertion  546.2 ps at SS against 450: ...
# Only * is special in a key. A row that covers no missed target of the run fails the
# check as well, so that it leaves the list once its target is met.

set pending_path [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
set pending_rows {}
set pending_use {}
set target_misses {}

# rows of the pending list
if {![file readable $pending_path]} { error "missing pending list $pending_path" }
set file [open $pending_path]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  regexp {^(\S+)\s*(.*)$} $line -> key reason
  if {[string first : $key] >= 0 || [string first . $key] < 0} { continue }
  if {[lindex [split $key .] 1] ni {clocks timing}} {
    error "$pending_path line $number: $key names no target check (clocks or timing)"
  }
  if {![regexp {^([-+]?[0-9]+(\.[0-9]*)?)\s+ps\s+\S} $reason -> figure]} {
    error "$pending_path line $number: the reason of $key must open with its figure in ps"
  }
  dict set pending_rows $key $figure
}
close $file

# Judges one figure against its target (max or min bound) and returns pass, OPEN or TARGET.
# Where the figure also misses the limit, a row can open nothing and none is asked for.
proc target {key figure bound sense {over_limit 0}} {
  global pending_rows pending_use target_misses
  set met [expr {$sense eq "max" ? $figure <= $bound : $figure >= $bound}]
  set rows {}
  dict for {row recorded} $pending_rows {
    if {[string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $row] $key]} { lappend rows $row }
  }
  foreach row $rows {
    if {!$met} {
      dict set pending_use $row 1
    } elseif {![dict exists $pending_use $row]} {
      dict set pending_use $row 0
    }
  }
  if {$met} { return pass }
  if {$over_limit} { return MISS }
  if {[llength $rows]} { return OPEN }
  lappend target_misses [format "%s  %.1f ps against %s" $key $figure $bound]
  return TARGET
}

# rows that matched only met targets
proc stale_rows {} {
  global pending_use
  return [dict keys [dict filter $pending_use value 0]]
}

# Closing lines of a report: each missed target as the row that would list it, and each
# stale row. Returns the number of faults that fail the check.
proc report_targets {report} {
  global target_misses pending_path
  foreach miss $target_misses {
    puts $report "missed target, to stand open it needs a row in $pending_path: $miss, with its cause"
  }
  foreach row [stale_rows] {
    puts $report "pending row $row covers no missed target here: remove it"
  }
  set faults [expr {[llength $target_misses] + [llength [stale_rows]]}]
  if {$faults} { puts $report "" }
  return $faults
}
