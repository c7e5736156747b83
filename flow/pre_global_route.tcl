# Macros block M1 to M4, so buses that cross a macro column have M6 as their only horizontal layer there. The
# stock 25% derating of M6 left the first global route of telde_rtx with horizontal overflow over such a column
# and nowhere else. M6 and M7 carry no pin access, so their derating is dropped and that of M4 and M5 lowered;
# M2 and M3 keep it for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0
