# laypnr, before the top's global placement
# Placement and its repairs aim at a sign-off by tables on estimated wires
# (set_signoff_aim -placed), which the database keeps for the later steps. Left
# at its default, the repair also splits long nets against crosstalk, which
# sign-off does not time: at the top that took thousands of buffers on the buses
# between the partitions. Under the aim, ports with a given outside would lose
# their buffers, which sign-off asks for, so every port keeps one.
set_signoff_aim -placed
set_opt_config -keep_port_buffers 1
