# Cells that repair adds after the power grid come without supply connections.
global_connect
