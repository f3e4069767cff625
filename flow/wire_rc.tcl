# wire resistance and capacitance of global routes
# On run r5 the platform values left the estimate optimistic on long nets: 24 load pins of one BUFx10 net in u_tlb
# read 321 to 336 ps of slew at FF after extraction, against 235 to 254 ps on the global routes. Layers and net
# capacitance agreed with the detailed routes, but the driver-to-sink resistance did not (median ratio 1.13, 90th
# percentile 1.34), because detailed routes reach far sinks through longer paths on M2 to M4. Each value is the
# larger of the platform's and a fit on r5 (resistance at the 90% quantile of 30,543 sinks, capacitance by least
# squares over 8,535 nets), in kOhm/um and fF/um. M5 keeps the platform values, which the clock estimate also uses.
# The coupling of a wire in a full channel is not covered: u_miss/walkers/context_data[14] (87 um of M6) read 333 ps
# at SS after extraction and 252 ps estimated with these values.
set_layer_rc -layer M2 -resistance 6.80E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 4.58E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 2.77E-02 -capacitance 1.992E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.19E-02 -capacitance 1.899E-01
set_layer_rc -layer M7 -resistance 1.28E-02 -capacitance 1.774E-01
