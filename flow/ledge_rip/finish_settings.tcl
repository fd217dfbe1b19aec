# Finishing settings of the top, read by the finish stage alone so that they do not reach the stages
# before it. Row stretches of this length or more without a cell take Activ fill squares in the GDS,
# not fill cells, for the kit's global Activ density (AFil.g).
set activ_fill_run 40.0
