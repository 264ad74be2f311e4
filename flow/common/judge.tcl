# The final stage's findings against the pending list:
#   tclsh judge.tcl LEVEL PENDING FINDINGS
# A name left unconstrained counts only if every mode leaves it so, as in
# sign-off, and a missing pending list counts as empty.
lassign $argv level pending file
set modes {func shift}

set rows {}
if {[file exists $pending]} {
  set in [open $pending]
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    lappend rows [lindex [split $line] 0]
  }
  close $in
}

proc listed {level check item} {
  foreach key $::rows {
    set parts [split $key :]
    if {[llength $parts] < 2} continue
    lassign $parts name row_check row_item
    if {![string match $name $level] || ![string match $row_check $check]} continue
    if {[llength $parts] == 2 || [string match $row_item $item]} { return 1 }
  }
  return 0
}

set failures {}
set loose {}
set in [open $file]
foreach line [split [read $in] \n] {
  if {![regexp {^(\S+) (\S+) ?(.*)$} $line -> check item detail]} continue
  if {$check eq "unconstrained"} {
    lassign [split $item /] kind mode
    dict lappend loose [list $kind $detail] $mode
    continue
  }
  lappend failures [list $check $item $detail]
}
close $in
dict for {key seen} $loose {
  lassign $key kind name
  if {[llength [lsort -unique $seen]] == [llength $modes]} {
    lappend failures [list constrained $kind/[lindex $seen 0] $name]
  }
}

set open 0
foreach failure $failures {
  lassign $failure check item detail
  if {[listed $level $check $item]} {
    puts "pending: $level:$check:$item $detail"
  } else {
    puts "FAIL: $level:$check:$item $detail"
    incr open
  }
}
puts "judge: [llength $failures] findings, $open not on the pending list"
exit [expr {$open > 0}]
