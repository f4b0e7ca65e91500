source constraints/grade_1250.sdc
source constraints/hzf_top_func.sdc
