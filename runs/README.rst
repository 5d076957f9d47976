Runs
====

One row for each run that decided something. Slack is the worst in ``func``
at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty;
hold is the worst before repair unless the record says otherwise. Each run has
a record of the same name.

==================  ===========================  ========  ========  ==========  ============================  =====  ==============
 Run                 Stage reached                WNS (ns)  TNS (ns)  Hold (ns)   Overflow                      DRC    Cell area (um2)
==================  ===========================  ========  ========  ==========  ============================  =====  ==============
 synthesis_first     legal placement, global      +0.060    0.000     -0.705      none over raw capacity; 743   —      1,405,313
                     route estimate                                   (ideal)     tracks over adjusted capacity
==================  ===========================  ========  ========  ==========  ============================  =====  ==============
