# The resizer's buffers join the supply nets; the stock flow connects them only later.
global_connect
