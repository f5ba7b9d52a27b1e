# Routing layers' RC as sign-off extracts it. The platform's figures give
# Metal5 0.086 fF/um where route-7's extraction gave 0.168, and fold the vias
# into 2.5 Ohm/um of wire where the wire has 0.44 and each via 20 Ohm. On
# route-7's global routes they put setup at slow 1.0 ns above what the
# extraction then gave, and the edges of nets that detour round an SRAM row
# up to 40% too fast, so repair passed them. Fitted to route-7's 24,542
# routed signal nets. Sign-off scales capacitance by 1.12 at slow and 0.88 at
# fast.
proc fitted_layer_rc { scene corner } {
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    foreach {layer capacitance} {Metal2 1.447e-4 Metal3 1.722e-4 Metal4 1.521e-4 Metal5 1.684e-4} {
        set_layer_rc -corner $scene -layer $layer -resistance 4.4e-4 \
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $scene -via $via -resistance 2.0e-2
    }
    set_layer_rc -corner $scene -via TopVia1 -resistance 4.0e-3
}
