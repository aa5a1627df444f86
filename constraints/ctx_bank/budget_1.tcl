# ctx_bank port budget, version 1
# Time outside the bank in ps, counted from the mean clock arrival at the
# top's registers: max for setup, min for hold, in functional mode.

set budget_version 1

set port_budget {
    request     {max 600 min 0}
    req_credit  {max 600 min 0}
    response    {max 600 min 0}
    rsp_credit  {max 600 min 0}
    read        {max 600 min 0}
    ar_credit   {max 600 min 0}
    fill        {max 600 min 0}
    config      {max 600 min 0}
    reset       {max 600 min 0}
    scan_in     {max 600 min 0}
    scan_out    {max 600 min 0}
}
