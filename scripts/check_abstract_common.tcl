# Abstract check: shared setup

set views $::env(ABSTRACT_DIR)
set out_dir $::env(ABSTRACT_OUT)
set design manaus_ec
set node manaus_ec_node
file mkdir $out_dir
source [file dirname [info script]]/../flow/kit.tcl

set failures 0
proc say {message} {
  puts "check-abstract: $message"
  flush stdout
}

# Print one judged item; the driver collects these lines
proc item {name ok figure} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  flush stdout
}

proc need_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    item read.[file tail $path] 0 "missing or unreadable"
    exit 1
  }
}

# End the session with the number of failed items as its status
proc finish {} {
  say "$::failures items failed"
  exit [expr {$::failures ? 1 : 0}]
}
