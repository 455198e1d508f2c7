# Flow settings with a planted fault: signals allowed up to TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACE_HALO = 20 10
export SRAM_PIN_KEEPOUT = 40
