# Every RVT cell of the slice swapped to its SLVT twin, as a leakage-blind repair would leave it.
s/_ASAP7_75t_R\b/_ASAP7_75t_SL/g
