# Settings of some stages, printed for the flow's content keys

set setup [lindex $argv 0]
source $setup
foreach name [lrange $argv 1 end] {
  if {[array exists $name]} {
    foreach key [lsort [array names $name]] {
      puts "$name\($key\) [set ${name}($key)]"
    }
  }
}
