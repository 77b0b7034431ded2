name,figure,value
logit_proc,bench_logits_per_cycle,7.8582
logit_proc,cell_area_um2,17432.8
logit_proc,core_area_um2,65505
logit_proc,die_area_um2,67753.8
logit_proc,excepted_endpoints,914
logit_proc,exceptions,18
logit_proc,hold_slack_ns,0.006508
logit_proc,max_delays_ns,2.8889
logit_proc,multicycles,5
logit_proc,period_ns,0.8889
logit_proc,power_mw,108.612
logit_proc,setup_slack_ns,0.014593
logit_proc,synth_cells,102859
logit_proc,timed_endpoints,80953
logit_proc,wire_length_um,1.00454e+06
