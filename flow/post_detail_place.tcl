# Buffers and tie cells added since the power grid have no supply nets yet.
global_connect
