source constraints/grade_1250.sdc
source constraints/hzf_top_views_func.sdc
