# The repair of a routed block sizes every cell together unless it is held
# to the cells of failing paths.
lappend ::setup_options -few_cells
