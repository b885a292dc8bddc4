# cells that a stage added join the supplies at once, not only at the final report
global_connect
