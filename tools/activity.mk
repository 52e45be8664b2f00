# Switching activity of a simulator run, as SAIF: file, scope
# Kept apart from tools.mk, whose content the synthesis stamps read.
sim_activity = --activity $(1) --activity-scope $(2)
