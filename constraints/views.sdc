# Functional constraints for the block's timing models, without the input driving cells.
# A driving cell would be counted into every arc of a model, and the top drives the ports
# with its own cells. The caller sets view_grade (140 or 160), and that grade's functional
# file is read whole, so the models follow its changes.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/func_$view_grade.sdc
rename set_driving_cell ""
rename views_set_driving_cell set_driving_cell
