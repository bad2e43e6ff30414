# deliberate test input: budgets tightened to fail
set stripe_period(func)  13.333
set stripe_period(shift) 50.0

set stripe_budget(func,dig)    {20.0 0.0}
set stripe_budget(func,slot)   {20.0 0.0}
set stripe_budget(func,cfg)    {20.0 0.0}
set stripe_budget(func,reset)  {20.0 0.0}
set stripe_budget(func,hit)    {20.0 0.0}
set stripe_budget(func,scan)   {20.0 0.0}
