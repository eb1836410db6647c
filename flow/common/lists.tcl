# Lines of a list file from the technology set-up, without its comments
proc read_list {path} {
  set channel [open $path]
  set items {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend items $line
    }
  }
  close $channel
  return $items
}
