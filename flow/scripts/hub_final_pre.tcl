# Hub final report set-up

# Give the grid's upper layers their resistance
# Values from the platform's extraction rules, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
