# Final report: resistance of the power layers

# The platform leaves M8 and M9 without resistance, which stops the flow's drop analysis (PSM-0021). The final
# report only estimates drop; sign-off computes it with its own values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
