# Written by scripts/correlate_rc.py from 6_final.def and 6_final.spef of run release-1.0, detour 1.170
set_layer_rc -layer M2 -resistance 0.03476 -capacitance 0.1833
set_layer_rc -layer M3 -resistance 0.03660 -capacitance 0.1279
set_layer_rc -layer M4 -resistance 0.02110 -capacitance 0.1943
set_layer_rc -layer M5 -resistance 0.02221 -capacitance 0.1331
set_layer_rc -layer M6 -resistance 0.01389 -capacitance 0.2420
set_layer_rc -layer M7 -resistance 0.01463 -capacitance 0.1720
set_layer_rc -via V1 -resistance 0.01764
set_layer_rc -via V2 -resistance 0.01764
set_layer_rc -via V3 -resistance 0.01765
set_layer_rc -via V4 -resistance 0.01229
set_layer_rc -via V5 -resistance 0.01224
set_layer_rc -via V6 -resistance 0.00859
set_wire_rc -signal -h_resistance 0.02764 -h_capacitance 0.1930 -v_resistance 0.03433 -v_capacitance 0.1282
set_wire_rc -clock -h_resistance 0.02118 -h_capacitance 0.1531 -v_resistance 0.02629 -v_capacitance 0.1073
