# Inverter pair on a threshold register output
# The pair is put between threshold bit 38 and one comparator input of its zero-suppression lane,
# so the function stays as it is. Both inverters come from the island nearest the comparator.
net inverter_pair_middle
net inverter_pair_output
cut thresholds\[38\] u_zero_suppress/_10291_/A
connect near u_zero_suppress/_10291_ inv_0 A thresholds\[38\]
connect near u_zero_suppress/_10291_ inv_0 Y inverter_pair_middle
connect near u_zero_suppress/_10291_ inv_1 A inverter_pair_middle
connect near u_zero_suppress/_10291_ inv_1 Y inverter_pair_output
connect u_zero_suppress/_10291_/A inverter_pair_output
