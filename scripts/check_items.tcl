# Pass and fail items of the project's layout checks
# Every failed item is printed and counted in failures; the calling script exits non-zero if any
# failed. An item that cannot be measured counts as failed.
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok:   $message"
}
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}
