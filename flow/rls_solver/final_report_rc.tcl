# the platform gives M8 and M9 no resistance, which stops the final report's drop analysis;
# 0.01 per um of minimum width is 0.4 ohm a square, as in the IR estimate
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10
