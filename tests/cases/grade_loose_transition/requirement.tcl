set grade_max_transition 3.0
