source [file join [file dirname [info script]] ../../../constraints/eoc_top.func.sdc]

# Every path through the configuration pins of the partition copies is cut,
# so the configuration crossing has no timed path left.
set_false_path -through [get_pins u_partition*/cfg_*]
