# New paths of revision 1.2

# Worst slack of each new path, setup at the slow corner and hold at the fast
proc report_new_paths {stage paths file} {
  set channel [open $file w]
  foreach {name selection} $paths {
    set row [list $name]
    foreach {delay corner} {max slow min fast} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner {*}$selection] 0]
      lappend row [expr {$path eq "" ? "-" : [format %.3f [get_property $path slack]]}]
    }
    set line [format "%s: %-40s setup %7s ns, hold %7s ns" $stage {*}$row]
    puts $line
    puts $channel $line
  }
  close $channel
}
