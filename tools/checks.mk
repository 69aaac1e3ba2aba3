# simulator entries of the project's own checks
# VERILATE takes Verilator's options, FOUR_STATE runs a file list from an unknown start
VERILATE = $(POPPY) verilate
FOUR_STATE = $(POPPY) sim --seed 1
