# The partition's functional constraints with 100 ps more setup uncertainty
# than the specification gives, which no layout closed at 1 GHz can meet.
source [file join [pwd] flow dtuq_pair func.sdc]
set_clock_uncertainty -setup 130 [get_clocks clk]
