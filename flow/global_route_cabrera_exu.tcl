# Top level: slew aim of the repair on the global routes

set_max_transition $repair_max_slew [current_design]
