# REPAIR
# The router's repair also cures nets into and over hardened blocks against switching neighbours
# (RSZ-9972), which no limit of the design asks for. At the top that added about 11,300 buffers
# and cost 92 ps of setup at SS, so that part is turned off. Slew, load and fanout repair stay.
set_signoff_parts -noise_cures 0
