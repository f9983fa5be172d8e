# Purchasel-MSHR top: before the final report

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, and the final drop analysis then stops
# (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
