# wire estimate fitted to the extraction of run r14's routed database (run r15): the platform's Metal5 capacitance is half the extracted one and it carries no corner factor
# Metal2 stays below its extracted capacitance, since the global router lays about twice the Metal2 length that the detailed router does
set_layer_rc -layer Metal2 -corner slow -resistance 4.4E-04 -capacitance 1.105E-04
set_layer_rc -layer Metal3 -corner slow -resistance 4.4E-04 -capacitance 1.684E-04
set_layer_rc -layer Metal4 -corner slow -resistance 4.4E-04 -capacitance 1.791E-04
set_layer_rc -layer Metal5 -corner slow -resistance 4.4E-04 -capacitance 1.972E-04
set_layer_rc -layer TopMetal1 -corner slow -resistance 1.28E-05 -capacitance 1.738E-04
set_layer_rc -via Via1 -corner slow -resistance 2.0E-02
set_layer_rc -via Via2 -corner slow -resistance 2.0E-02
set_layer_rc -via Via3 -corner slow -resistance 2.0E-02
set_layer_rc -via Via4 -corner slow -resistance 2.0E-02
set_wire_rc -signal -corner slow -resistance 1.5E-03 -capacitance 1.900E-04
set_wire_rc -clock -corner slow -resistance 1.2E-03 -capacitance 1.500E-04

set_layer_rc -layer Metal2 -corner fast -resistance 4.4E-04 -capacitance 8.684E-05
set_layer_rc -layer Metal3 -corner fast -resistance 4.4E-04 -capacitance 1.323E-04
set_layer_rc -layer Metal4 -corner fast -resistance 4.4E-04 -capacitance 1.407E-04
set_layer_rc -layer Metal5 -corner fast -resistance 4.4E-04 -capacitance 1.549E-04
set_layer_rc -layer TopMetal1 -corner fast -resistance 1.28E-05 -capacitance 1.366E-04
set_layer_rc -via Via1 -corner fast -resistance 2.0E-02
set_layer_rc -via Via2 -corner fast -resistance 2.0E-02
set_layer_rc -via Via3 -corner fast -resistance 2.0E-02
set_layer_rc -via Via4 -corner fast -resistance 2.0E-02
set_wire_rc -signal -corner fast -resistance 1.5E-03 -capacitance 1.493E-04
set_wire_rc -clock -corner fast -resistance 1.2E-03 -capacitance 1.179E-04
