# The aim is kept in the database, and would reach the views and the own
# checks of later stages, so it ends with the repairs on global routes.
set_signoff_aim -off
