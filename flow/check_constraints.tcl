# Every endpoint must be constrained and every clock, input and output defined.
with_output_to_variable findings {
  set clean [check_setup -verbose]
}
if {!$clean || [string trim $findings] ne ""} {
  puts $findings
  error "constraints: check_setup is not clean"
}
puts "constraints: check_setup is clean"
