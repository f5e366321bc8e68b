# Liberty view read alone

set path $::env(LIBERTY)
set cell [regsub {_(SS|TT|FF)\.lib$} [file tail $path] {}]
puts "liberty: reading $path"

# Read the file with nothing else loaded. A parse error comes back as the
# result, not as a Tcl error, so both the result and the messages are searched.
set result [with_output_to_variable messages {read_liberty $::path}]
set problems [lsearch -all -inline -regexp [concat [split $messages \n] [list $result]] {Warning|Error}]
if {[llength $problems] > 0} {
  puts "FAIL liberty: $path gives errors or warnings:"
  puts [join $problems \n]
  exit 1
}

# Find the view's one cell
set cells [get_lib_cells -quiet */*]
set names [lmap found $cells {get_name $found}]
if {$names ne [list $cell]} {
  puts "FAIL liberty: $path holds the cells {$names}, not the one cell $cell"
  exit 1
}
set pins [get_lib_pins -quiet */$cell/*]
puts "liberty: $path read alone, cell $cell with [llength $pins] pins"
