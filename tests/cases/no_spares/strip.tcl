#!/usr/bin/env tclsh
# Layout without its spare and decoupling cells

lassign $argv source target

set in [open $source]
set lines [split [read $in] \n]
close $in

# drop the components, the spare nets and every pin of a spare cell
set kept {}
set section ""
set skipping 0
set components 0
set nets 0
set dropped_cells 0
set dropped_nets 0
foreach line $lines {
  if {[regexp {^(COMPONENTS|NETS) } $line -> section]} {
    lappend kept $line
    continue
  }
  if {[regexp {^END (COMPONENTS|NETS)} $line]} {
    set section ""
  }
  if {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) (\S+) } $line -> name master]} {
    if {[string match spare_* $name] || [string match DECAPx* $master]} {
      incr dropped_cells
      continue
    }
    incr components
  } elseif {$section eq "NETS"} {
    if {$skipping} {
      set skipping [expr {![regexp {;\s*$} $line]}]
      continue
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      if {[string match spare_* $name]} {
        incr dropped_nets
        set skipping [expr {![regexp {;\s*$} $line]}]
        continue
      }
      incr nets
    }
    regsub -all {\( spare_\S+ \S+ \) ?} $line {} line
  }
  lappend kept $line
}

# write the layout with the counts of what is left
set out [open $target w]
foreach line $kept {
  if {[regexp {^COMPONENTS \d+ ;} $line]} {
    set line "COMPONENTS $components ;"
  } elseif {[regexp {^NETS \d+ ;} $line]} {
    set line "NETS $nets ;"
  }
  puts $out $line
}
close $out
if {$dropped_cells == 0} {
  puts stderr "no spare or decoupling cells found in $source"
  exit 1
}
puts "dropped $dropped_cells cells and $dropped_nets nets, kept $components cells and $nets nets in $target"
