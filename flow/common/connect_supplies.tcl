# Supplies of cells added since the grid was built
# The placer's and resizer's buffers come without supply connections, so the grid's rules are applied again
global_connect
