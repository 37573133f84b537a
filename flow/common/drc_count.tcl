# Count the router's markers

proc drc_markers {path} {
  set file [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
