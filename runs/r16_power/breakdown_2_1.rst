Power of release 2.1 on the workload
====================================

Total 71.018 mW, of which 30.000 mW are the 10 memories' assumed 3.0 mW each.

=======================  =====  ===========  ============  ==========  ========
group                    cells  internal mW  switching mW  leakage mW  total mW
=======================  =====  ===========  ============  ==========  ========
memory macros (assumed)  10                                            30.000  
memory macros (Liberty)  10     24.404       0.000         1.289       25.693  
registers                9620   5.454        0.981         0.004       6.438   
clock buffers            662    1.220        2.095         0.003       3.318   
clock gates              157    0.148        0.041         0.002       0.191   
combinational logic      24672  1.118        3.733         0.009       4.860   
hold buffers             1115   0.213        0.096         0.000       0.309   
port buffers             220    0.028        0.040         0.000       0.068   
spares                   696    0.141        0.000         0.000       0.141   
total                    37152  32.725       6.986         1.307       71.018  
=======================  =====  ===========  ============  ==========  ========

Registers: 4.145 mW at their clock pins (estimated from registers whose output never changed) and 2.293 mW for data.

=================  =====  =======  ========
threshold voltage  cells  share %  total mW
=================  =====  =======  ========
RVT                34229  92.16    11.333  
LVT                2212   5.96     3.639   
SLVT               701    1.89     0.354   
=================  =====  =======  ========

=====================  ===========  ============  ==============  ========  ========
module                 memories mW  registers mW  clock gates mW  logic mW  total mW
=====================  ===========  ============  ==============  ========  ========
u_core.g_pair[0]       5.292        0.208         0.009           0.319     5.828   
u_core.g_pair[2]       5.122        0.230         0.009           0.306     5.666   
u_core.g_pair[1]       5.207        0.218         0.008           0.221     5.655   
u_core.g_pair[4]       5.008        0.206         0.008           0.209     5.432   
u_core.g_pair[3]       5.064        0.230         0.009           0.124     5.428   
u_core.g_unit[4]       0.000        0.805         0.009           0.440     1.253   
u_core.g_unit[1]       0.000        0.512         0.007           0.596     1.115   
u_core.g_group[2]      0.000        0.246         0.008           0.629     0.883   
u_core.g_unit[3]       0.000        0.639         0.008           0.214     0.861   
u_core.g_group[1]      0.000        0.242         0.009           0.552     0.804   
u_core.u_ingest        0.000        0.650         0.016           0.123     0.788   
u_core.g_unit[2]       0.000        0.604         0.008           0.158     0.770   
u_core.u_retire        0.000        0.549         0.016           0.117     0.682   
u_core.g_group[0]      0.000        0.192         0.010           0.255     0.456   
u_core.g_group[3]      0.000        0.163         0.010           0.257     0.430   
u_core.g_group[4]      0.000        0.156         0.013           0.130     0.299   
u_core.g_group[5]      0.000        0.158         0.011           0.101     0.270   
u_core.g_group[6]      0.000        0.151         0.011           0.074     0.236   
u_core.u_step_control  0.000        0.151         0.004           0.013     0.168   
u_core.u_counters      0.000        0.093         0.008           0.003     0.104   
u_loop                 0.000        0.021         0.001           0.000     0.023   
ports                  0.000        0.000         0.000           0.018     0.018   
u_registers            0.000        0.007         0.000           0.000     0.007   
u_core_reset           0.000        0.006         0.000           0.000     0.006   
u_apb_reset            0.000        0.000         0.000           0.000     0.000   
=====================  ===========  ============  ==============  ========  ========

==========================================  ================  =================  ============================  ==========
memory                                      read edges/cycle  write edges/cycle  write data toggles/bit/cycle  Liberty mW
==========================================  ================  =================  ============================  ==========
u_core.g_pair[0].u_pair.u_decision.u_macro  0.571             0.582              0.293                         3.229     
u_core.g_pair[0].u_pair.u_received.u_macro  0.571             0.148              0.359                         2.063     
u_core.g_pair[1].u_pair.u_decision.u_macro  0.560             0.571              0.287                         3.172     
u_core.g_pair[1].u_pair.u_received.u_macro  0.560             0.148              0.359                         2.035     
u_core.g_pair[2].u_pair.u_decision.u_macro  0.550             0.560              0.282                         3.116     
u_core.g_pair[2].u_pair.u_received.u_macro  0.550             0.148              0.359                         2.006     
u_core.g_pair[3].u_pair.u_decision.u_macro  0.550             0.550              0.276                         3.086     
u_core.g_pair[3].u_pair.u_received.u_macro  0.550             0.138              0.359                         1.978     
u_core.g_pair[4].u_pair.u_decision.u_macro  0.539             0.550              0.275                         3.059     
u_core.g_pair[4].u_pair.u_received.u_macro  0.539             0.138              0.359                         1.949     
==========================================  ================  =================  ============================  ==========

=====================  ===========  ==========  =========  ============
module                 clock gates  least duty  mean duty  largest duty
=====================  ===========  ==========  =========  ============
u_core.g_group[0]      9            0.109       0.208      1.000       
u_core.g_group[1]      9            0.154       0.248      1.000       
u_core.g_group[2]      9            0.154       0.248      1.000       
u_core.g_group[3]      11           0.109       0.301      1.000       
u_core.g_group[4]      11           0.109       0.301      1.000       
u_core.g_group[5]      11           0.109       0.301      1.000       
u_core.g_group[6]      11           0.109       0.301      1.000       
u_core.g_pair[0]       6            0.148       0.574      1.000       
u_core.g_pair[1]       6            0.148       0.567      1.000       
u_core.g_pair[2]       6            0.148       0.560      1.000       
u_core.g_pair[3]       6            0.138       0.556      1.000       
u_core.g_pair[4]       6            0.138       0.551      1.000       
u_core.g_unit[1]       4            0.719       0.789      1.000       
u_core.g_unit[2]       4            0.719       0.789      1.000       
u_core.g_unit[3]       4            0.719       0.789      1.000       
u_core.g_unit[4]       4            0.719       0.789      1.000       
u_core.u_counters      11           0.020       0.113      1.000       
u_core.u_ingest        11           0.180       0.526      0.739       
u_core.u_retire        13           0.085       0.315      0.696       
u_core.u_step_control  2            0.031       0.515      1.000       
u_loop                 3            0.016       0.114      0.163       
=====================  ===========  ==========  =========  ============

=====================  =========  ===========  =============  ============  =============  =============
module                 registers  edges/cycle  changes/cycle  idle edges %  clock pins mW  idle clock mW
=====================  =========  ===========  =============  ============  =============  =============
u_core.g_unit[4]       705        0.735        0.100          86.4          0.627          0.541        
u_core.g_unit[3]       492        0.730        0.146          80.0          0.436          0.349        
u_core.g_unit[2]       424        0.732        0.170          76.8          0.384          0.296        
u_core.g_unit[1]       356        0.735        0.200          72.8          0.321          0.234        
u_core.u_retire        911        0.292        0.098          66.5          0.321          0.213        
u_core.u_ingest        602        0.487        0.239          51.0          0.356          0.181        
u_core.g_group[5]      594        0.198        0.005          97.2          0.146          0.142        
u_core.g_group[3]      594        0.198        0.007          96.6          0.145          0.140        
u_core.g_group[6]      594        0.198        0.005          97.4          0.143          0.139        
u_core.g_group[4]      594        0.198        0.006          96.9          0.143          0.139        
u_core.u_step_control  223        0.496        0.046          90.8          0.132          0.119        
u_core.u_counters      386        0.191        0.001          99.6          0.092          0.091        
u_core.g_group[2]      530        0.183        0.048          73.5          0.120          0.088        
u_core.g_group[1]      530        0.183        0.049          73.3          0.118          0.086        
u_core.g_pair[0]       148        0.629        0.266          57.7          0.112          0.064        
u_core.g_pair[1]       148        0.620        0.262          57.8          0.111          0.064        
u_core.g_pair[3]       148        0.611        0.256          58.0          0.109          0.063        
u_core.g_pair[2]       148        0.611        0.257          58.0          0.109          0.063        
u_core.g_pair[4]       148        0.602        0.251          58.3          0.107          0.062        
u_core.g_group[0]      522        0.127        0.047          63.0          0.080          0.050        
u_loop                 760        0.022        0.001          97.2          0.020          0.020        
u_registers            55         0.100        0.000          99.7          0.007          0.007        
u_core_reset           4          1.000        0.000          100.0         0.005          0.005        
u_apb_reset            4          0.100        0.000          99.7          0.000          0.000        
=====================  =========  ===========  =============  ============  =============  =============

