# BAD INPUT
# The model reads hold at the north-east broadcast pins 14.0 ps better than flat timing.
s/^model_interface u_engine_ne bc 54.9 8.4$/model_interface u_engine_ne bc 54.9 23.9/
