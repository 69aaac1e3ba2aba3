# Repairs on global routes read coupling from switching neighbours as the
# router estimates the sign-off's view of it. The aim's fitted terms and its
# layout parts stay off, so that only coupling is added to the tables and
# the wires.
set_signoff_aim -coupling 2
set_signoff_parts -layout 0 -fitted_terms 0 -timecheck_fences 0
