source constraints/grade_1250.sdc
source constraints/hzf_part_func.sdc
