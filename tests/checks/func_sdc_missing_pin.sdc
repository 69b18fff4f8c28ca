# functional constraints and a false path to a pin that does not exist
source constraints/func.sdc
set_false_path -to [get_pins {u_missing/D}]
