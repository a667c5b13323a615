# SAMPLE INPUTS RELEASED
foreach net $::held_sample_nets { $net setDoNotTouch 0 }
foreach inst $::held_sample_buffers { $inst setDoNotTouch 0 }
