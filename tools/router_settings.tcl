# Settings of the router that the database keeps for every later stage.
#
# The router's repair cures nets into or over hardened blocks against
# coupling from switching neighbours (RSZ-9972). No limit of the
# specification and no check of the sign-off asks for that cure. On a trial
# layout of the top at global route it took 13,090 repair buffers against
# 4,100 without it, most on the ring controller's held write data, the SRAM
# read-back and the boundary links, so it is turned off.
set_signoff_parts -noise_cures 0
