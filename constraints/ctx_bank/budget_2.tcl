# ctx_bank port budget, version 2
# Time outside the bank in ps, counted from the mean clock arrival at the
# top's registers: max for setup, min for hold, in functional mode.

# The max is the top's worst time over the eight banks in its routed run on
# version 1, plus a margin for the top's change when it is placed again,
# rounded up to 10 ps. The margin is 30 ps, 120 ps for the credits and the
# reset, which one register each drives, and 12 ps at the scan inputs. The min
# is the earliest time that the routed top showed at the fast corner, less
# 10 ps (3 ps at the scan inputs), rounded down to 10 ps. A negative min at an
# output means that the top's capturing register needs the data held after the
# mean arrival. The derivation is in the specification's budget section.
set budget_version 2

set port_budget {
    request     {max 630 min 10}
    req_credit  {max 440 min -20}
    response    {max 590 min -30}
    rsp_credit  {max 610 min 20}
    read        {max 580 min -30}
    ar_credit   {max 570 min 20}
    fill        {max 640 min 10}
    config      {max 640 min 40}
    reset       {max 480 min 10}
    scan_in     {max 690 min -10}
    scan_out    {max 680 min -10}
}
