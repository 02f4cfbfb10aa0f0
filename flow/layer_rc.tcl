# the platform gives M8 and M9 no resistance, which stops the IR drop analysis (PSM-0021).
# the values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
