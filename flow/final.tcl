# Final report set-up

# Give M8 and M9 a resistance
# The platform leaves both straps layers without one, which stops the drop
# analysis of the final report. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
