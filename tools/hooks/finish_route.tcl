# Markers left by the router

# mend what the route left, then count again
finish_route
detailed_route -check_only -output_drc $violations
puts "Hook: [check_wiring] wiring faults"
