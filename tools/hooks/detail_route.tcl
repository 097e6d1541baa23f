# Route options of the router

# stop after 40 minutes with what is left
set route_options {-droute_time_limit 2400}
