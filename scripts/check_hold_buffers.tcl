# Hold buffer area against the standard-cell area, run by openroad
#
# CHECK_DB is the database, CHECK_LOGS the stage logs whose hold repair is
# counted. Exit status 1 on a miss, 2 if the database cannot be read.
source flow/common.tcl

set hold_limit 0.08
set hold_pattern {^hold[0-9]+$}

if {[catch {
  read_libraries
  read_db $::env(CHECK_DB)
} message]} {
  puts "FAIL: cannot read the database: $message"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: no block in $::env(CHECK_DB)"
  exit 2
}

# Repair names each buffer it inserts for hold "hold" and a number, and keeps
# the name when it resizes the buffer later.
set groups {hold counted antenna fill tie tap}
foreach group $groups {
  set count($group) 0
  set area($group) 0.0
}
array set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} { continue }
  set name [$master getName]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} $name]} {
    set group fill
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^sg13g2_tie(hi|lo)$} $name]} {
    set group tie
  } elseif {$type eq "CORE_WELLTAP" || [string match *tap* $name]} {
    set group tap
  } elseif {$type eq "CORE_ANTENNACELL" || [string match *antenna* $name]} {
    set group antenna
  } elseif {[regexp $hold_pattern [$inst getName]]} {
    set group hold
    incr hold_masters($name)
  } else {
    set group counted
  }
  incr count($group)
  set area($group) [expr {$area($group) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# the repair's own count from the stage logs, when they are there
set logged 0
set logs_read {}
foreach log [split [string trim [expr {[info exists ::env(CHECK_LOGS)] ? $::env(CHECK_LOGS) : ""}]]] {
  if {![file readable $log]} { continue }
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line all inserted]} {
      incr logged $inserted
    }
  }
  close $file
  lappend logs_read [file tail $log]
}

set cell_area [expr {$area(hold) + $area(counted) + $area(antenna)}]
if {$cell_area <= 0} {
  puts "FAIL: no standard cells in $::env(CHECK_DB)"
  exit 2
}
set share [expr {$area(hold) / $cell_area}]
set masters [lmap name [lsort [array names hold_masters]] {format "%s %d" $name $hold_masters($name)}]
puts [format "hold buffers     %6d  %10.1f um2  (%s)" $count(hold) $area(hold) [join $masters ", "]]
puts [format "other cells      %6d  %10.1f um2" $count(counted) $area(counted)]
puts [format "antenna diodes   %6d  %10.1f um2" $count(antenna) $area(antenna)]
puts [format "left out: fill %d (%.1f um2), tie %d (%.1f um2), tap %d" \
  $count(fill) $area(fill) $count(tie) $area(tie) $count(tap)]
if {[llength $logs_read] > 0} {
  puts "hold buffers inserted by repair, from [join $logs_read {, }]: $logged"
} else {
  puts "no stage log to compare the count with"
}
puts [format "hold buffer area %.2f%% of %.1f um2 of standard cells (limit %.0f%%)" \
  [expr {100 * $share}] $cell_area [expr {100 * $hold_limit}]]

# If the logs report hold buffers and none carry the name, the naming has
# changed and the figure above would be meaningless.
if {$logged > 0 && $count(hold) == 0} {
  puts "FAIL: the logs report $logged hold buffers, but no instance matches $hold_pattern"
  exit 2
}
if {$share >= $hold_limit} {
  puts [format "FAIL: hold buffers take %.2f%% of the standard-cell area" [expr {100 * $share}]]
  exit 1
}
puts "check_hold_buffers: pass"
