# Top before the final report

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves them at zero, which stops the drop analysis of the
# final report. Both layers carry only the power grid.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
