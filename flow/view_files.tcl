# Hand-off view text

# Replace the comment lines that open a written view with a title that names the project's script. The writer's
# lines there name the tool, its version and the libraries read, which differ between machines, and a committed view
# must equal the view rebuilt anywhere.
proc finish_view {path title {edit {}}} {
  set file [open $path r]
  set lines [split [string trimright [read $file] \n] \n]
  close $file

  # skip the opening comments
  set first 0
  foreach line $lines {
    if {![regexp {^\s*(#|/\*|$)} $line]} {
      break
    }
    incr first
  }
  if {$first == [llength $lines]} {
    error "[file tail $path] holds nothing but comments"
  }

  # edit the rest line by line
  set kept {}
  foreach line [lrange $lines $first end] {
    if {$edit ne ""} {
      set line [apply $edit $line]
    }
    lappend kept $line
  }

  # write the title in the file's comment style
  if {[file extension $path] eq ".lib"} {
    set header "/* $title */"
  } else {
    set header "# $title"
  }
  set file [open $path w]
  puts $file [join [concat [list $header] $kept] \n]
  close $file
}
