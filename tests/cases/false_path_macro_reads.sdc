# The functional constraints with every path out of the memories made false,
# which leaves the path check without a macro read path.
source constraints/func.sdc
set_false_path -from [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
